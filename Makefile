# nsss on ASAP7: the flow's stages and its CI checks

DESIGN      := nsss
BUILD_DIR   := build/$(DESIGN)
NUM_THREADS ?= 10
FLOW_PERIOD ?= 868.05
FLOW_HOME   ?= /opt/orfs/flow
YOSYS       ?= yosys
OPENROAD    ?= openroad

export BUILD_DIR NUM_THREADS FLOW_PERIOD FLOW_HOME

# RTL files, in the order of design.json
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
else
RTL_FILES := rtl/nsss_tables_pkg.sv $(filter-out rtl/nsss_tables_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

.PHONY: all synth floorplan gplace place ci-flow ci-place ci-selftest ci-polarity spares spares-selftest cts route finish signoff clean-flow FORCE \
  tables vectors model-check ci-function ci-r3 ci-early ci digests \
  signoff-revision1 signoff-revisions-2-3 signoff-revision2 signoff-revision3 release commit-times
all: place

# A stage's log goes to BUILD_DIR, its run time to runtimes.txt
define run_stage
	@mkdir -p $(BUILD_DIR)
	@start=$$(date +%s); \
	$(1) > $(BUILD_DIR)/$(2).log 2>&1 || { tail -n 30 $(BUILD_DIR)/$(2).log; echo "$(2) failed, see $(BUILD_DIR)/$(2).log"; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/runtimes.txt
endef

# Spare cells against the list written at their insertion. A database that
# fails is renamed, so that its stage is out of date and runs again. The list
# is revision 1's in every build folder.
SPARES_LIST := $(BUILD_DIR)/spares.txt

define check_spares
	@log=$(basename $(1))_spares.log; \
	env SPARES_ODB=$(1) SPARES_LIST=$(SPARES_LIST) $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $$log 2>&1 \
	  && grep -q '^SPARES PASS' $$log || { \
	  grep -E '^(FAIL|SPARES|\.\.\.)' $$log || tail -n 5 $$log; \
	  if [ -f $(1) ]; then mv $(1) $(basename $(1))_spares_failed.odb; fi; \
	  echo "spare check of $(1) failed, see $$log"; exit 1; }; \
	grep '^SPARES PASS' $$log
endef

# Settings that change the results without changing a file
$(BUILD_DIR)/settings.txt: FORCE
	@mkdir -p $(BUILD_DIR)
	@echo "FLOW_PERIOD=$(FLOW_PERIOD) RTL_FILES=$(RTL_FILES)" | cmp -s - $@ || \
	  echo "FLOW_PERIOD=$(FLOW_PERIOD) RTL_FILES=$(RTL_FILES)" > $@

# Synthesis
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/setup.tcl $(BUILD_DIR)/settings.txt
	$(call run_stage,env DESIGN_TOP=$(DESIGN) SYNTH_NETLIST=$@ RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl,1_synth)

synth: $(BUILD_DIR)/1_synth.v

# Floorplan and power grid
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
    flow/setup.tcl constraints/func.sdc
	$(call run_stage,$(OPENROAD) -no_init -exit flow/floorplan.tcl,2_1_floorplan)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/pdn.tcl,2_2_pdn)

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Feed points: sign-off's configurations must hold the ones that the grid
# stage generates. power-sources-write copies them in; the self-test needs
# the check to fail on a copy with one point moved.
POWER_CONFIGS := signoff/nsss.toml signoff/nsss_eco.toml signoff/nsss_r3.toml

power-sources: $(BUILD_DIR)/2_floorplan.odb
	$(PYTHON) scripts/power_sources.py --check $(BUILD_DIR)/power_sources.toml $(POWER_CONFIGS)

power-sources-write: $(BUILD_DIR)/2_floorplan.odb
	$(PYTHON) scripts/power_sources.py --write $(BUILD_DIR)/power_sources.toml $(POWER_CONFIGS)

power-sources-selftest: $(BUILD_DIR)/2_floorplan.odb
	@mkdir -p $(BUILD_DIR)/power-sources-selftest
	sed '0,/\["M7", [0-9.]*, /s//["M7", 1.000, /' signoff/nsss.toml > $(BUILD_DIR)/power-sources-selftest/nsss.toml
	@if $(PYTHON) scripts/power_sources.py --check $(BUILD_DIR)/power_sources.toml \
	    $(BUILD_DIR)/power-sources-selftest/nsss.toml; then \
	  echo "power-sources self-test: the check passed a moved feed point: FAIL"; exit 1; \
	else echo "power-sources self-test: the check failed on a moved feed point: PASS"; fi

# Placement
$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl \
    flow/setup.tcl constraints/func.sdc
	$(call run_stage,env PLACE_STEP=global $(OPENROAD) -no_init -exit flow/place.tcl,3_1_gplace)
	$(call check_spares,$@)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_gplace.odb flow/place.tcl flow/setup.tcl constraints/func.sdc
	$(call run_stage,env PLACE_STEP=detail $(OPENROAD) -no_init -exit flow/place.tcl,3_2_place)
	$(call check_spares,$@)

gplace: $(BUILD_DIR)/3_1_gplace.odb
place: $(BUILD_DIR)/3_place.odb

# CI: the flow through global placement, then the checks of its databases
ci-flow: $(BUILD_DIR)/3_1_gplace.odb
	scripts/ci_flow.sh floorplan=$(BUILD_DIR)/2_floorplan.odb global=$(BUILD_DIR)/3_1_gplace.odb
	$(call check_spares,$(BUILD_DIR)/3_1_gplace.odb)

ci-place: $(BUILD_DIR)/3_place.odb
	scripts/ci_flow.sh detail=$(BUILD_DIR)/3_place.odb

# The checks must fail on a copy with two banks overlapping and an RE buffer
# turned away from the lanes
ci-selftest: $(BUILD_DIR)/3_1_gplace.odb
	scripts/ci_flow.sh --expect-failure global=$(BUILD_DIR)/3_1_gplace.odb

# The spare check on one stage's database, by default the final one
SPARES_ODB ?= $(BUILD_DIR)/6_final.odb

spares:
	$(call check_spares,$(SPARES_ODB))

# The spare check must fail on a copy with one spare moved by one site, on a
# copy with a gated spare flip-flop put on its clock port's net, and when a
# group asks for more ungated spare flip-flops than there are clusters
spares-selftest: $(BUILD_DIR)/3_1_gplace.odb
	@mkdir -p $(BUILD_DIR)/spares-selftest
	env SPARES_INPUT=$< SPARES_OUTPUT=$(BUILD_DIR)/spares-selftest/moved.odb SPARES_LIST=$(SPARES_LIST) \
	  $(OPENROAD) -no_init -exit scripts/move_spare.tcl > $(BUILD_DIR)/spares-selftest/move.log 2>&1
	@moved=$$(sed -n 's/^Moved \([^ ]*\) .*/\1/p' $(BUILD_DIR)/spares-selftest/move.log); \
	test -n "$$moved" -a -f $(BUILD_DIR)/spares-selftest/moved.odb || \
	  { echo "spares self-test: no moved copy was written: FAIL"; exit 1; }; \
	log=$(BUILD_DIR)/spares-selftest/check.log; \
	if env SPARES_ODB=$(BUILD_DIR)/spares-selftest/moved.odb SPARES_LIST=$(SPARES_LIST) \
	    $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $$log 2>&1; then \
	  echo "spares self-test: the check passed a moved spare: FAIL"; exit 1; \
	elif ! grep -q "^FAIL spares/place/$$moved:" $$log; then \
	  tail -n 5 $$log; echo "spares self-test: the check did not name the moved $$moved: FAIL"; exit 1; \
	else grep "^FAIL spares/place/$$moved:" $$log; echo "spares self-test: the check failed on a moved spare: PASS"; fi
	env SPARES_DAMAGE=clock SPARES_INPUT=$< SPARES_OUTPUT=$(BUILD_DIR)/spares-selftest/reclocked.odb \
	  SPARES_LIST=$(SPARES_LIST) $(OPENROAD) -no_init -exit scripts/move_spare.tcl > $(BUILD_DIR)/spares-selftest/reclock.log 2>&1
	@reclocked=$$(sed -n 's/^Reclocked \([^ ]*\) .*/\1/p' $(BUILD_DIR)/spares-selftest/reclock.log); \
	test -n "$$reclocked" -a -f $(BUILD_DIR)/spares-selftest/reclocked.odb || \
	  { echo "spares self-test: no reclocked copy was written: FAIL"; exit 1; }; \
	log=$(BUILD_DIR)/spares-selftest/clock.log; \
	if env SPARES_ODB=$(BUILD_DIR)/spares-selftest/reclocked.odb SPARES_LIST=$(SPARES_LIST) \
	    $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $$log 2>&1; then \
	  echo "spares self-test: the check passed a spare off its branch: FAIL"; exit 1; \
	elif ! grep -q "^FAIL spares/clock/$$reclocked:" $$log; then \
	  tail -n 5 $$log; echo "spares self-test: the check did not name the reclocked $$reclocked: FAIL"; exit 1; \
	else grep "^FAIL spares/clock/$$reclocked:" $$log; echo "spares self-test: the check failed on a spare off its branch: PASS"; fi
	@for unit in u_input u_control u_regs; do \
	  log=$(BUILD_DIR)/spares-selftest/reach_$$unit.log; \
	  if env SPARES_UNGATED_MINIMUM=$$unit=66 SPARES_ODB=$< SPARES_LIST=$(SPARES_LIST) \
	      $(OPENROAD) -no_init -exit scripts/check_spares.tcl > $$log 2>&1; then \
	    echo "spares self-test: the check passed too few ungated spares for $$unit: FAIL"; exit 1; \
	  elif ! grep -q "^FAIL spares/reach/$$unit:" $$log; then \
	    tail -n 5 $$log; echo "spares self-test: the check did not name the reach of $$unit: FAIL"; exit 1; \
	  else grep "^FAIL spares/reach/$$unit:" $$log; \
	    echo "spares self-test: the check failed on too few ungated spares for $$unit: PASS"; fi; \
	done

# Clock tree, routing, finish, ECO and the layout's own checks
include flow/stages.mk
include flow/eco_checks.mk
include flow/hold.mk
include flow/pictures.mk
include flow/handoff.mk
include flow/clock_polarity.mk

# Sign-off: every stage from RTL to GDS, then two branches side by side.
# Revision 1 gets the sign-off command with its figures recorded and the
# project's own checks of what the command does not measure. Beside it the
# ECO to 1152 MHz runs on the same layout (two rounds), revision 3 is made
# by metal only on revision 2, and then the sign-offs and own checks of
# revisions 2 and 3 run side by side. Revision 3's route comes before both
# of those sign-offs, since the route and two sign-offs beside revision 1's
# would pass the host's 47 GB. Revision 3's record reads both sign-offs, so
# it comes last.
SIGNOFF_OUT ?= build/signoff/nsss
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 5

# Revision 3's sign-off waits for revision 1's, so that at most two run at
# once. In r24 three side by side passed 47 GB and the kernel killed
# revision 3's.
SIGNOFF_LOCK = build/signoff.lock
BRANCH = $(MAKE) --no-print-directory -Oline

signoff: $(BUILD_DIR)/6_final.gds
	@status=0; \
	$(BRANCH) -j 2 -k signoff-revision1 signoff-revisions-2-3 || status=1; \
	$(MAKE) r3-record || status=1; \
	$(MAKE) digests || status=1; \
	exit $$status

signoff-revision1:
	@status=0; \
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/nsss.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	SIGNOFF_SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(MAKE) -k power-sources clock_report clock-polarity figures scan_sim xcheck hold_report pictures wait_power wait-power-selftest \
	  gate-test-netlist branch_hold || status=1; \
	exit $$status

# The rounds extract their input themselves here, since revision 1's
# sign-off runs beside them and its parasitics may or may not exist yet
signoff-revisions-2-3:
	@status=0; \
	$(MAKE) eco1 eco2 ECO_SIGNOFF_SPEF=no || exit 1; \
	if $(MAKE) r3; then \
	  $(BRANCH) -j 2 -k signoff-revision2 signoff-revision3 || status=1; \
	else \
	  status=1; $(MAKE) signoff-revision2 || status=1; \
	fi; \
	exit $$status

signoff-revision2:
	@status=0; \
	$(MAKE) eco-signoff ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" ECO_SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k eco-own-checks eco-frozen eco-records || status=1; \
	exit $$status

signoff-revision3:
	@status=0; \
	flock $(SIGNOFF_LOCK) $(MAKE) r3-signoff R3_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" R3_SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k r3-own-checks || status=1; \
	exit $$status

# Release 1.1: the same run with the release bars on every sign-off. Their
# record check compares with the committed runs/signoff.csv.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# A fresh clone dates every file at the clone. Dated at their last commits
# instead, the sources leave the stages of a kept build folder current unless
# a later commit changed their inputs.
commit-times:
	python3 scripts/commit_times.py

# SHA-256 of every stage output, for the run record, so that a repeat on
# another host can find the first stage where the two builds part
digests:
	$(PYTHON) scripts/stage_digests.py build > build/digests.txt
	@cat build/digests.txt

# Model, tables and vectors. The tables and vectors are committed; these
# targets write them again from their generators.
PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff

tables:
	$(PYTHON) model/tables.py

vectors:
	$(PYTHON) model/gen_vectors.py

model-check:
	$(PYTHON) model/check_model.py
	@for case in tests/cases/*/; do $(PYTHON) model/nsss_model.py $$case || exit 1; done

# CI: model, the sign-off command's function checks, the flow through global
# placement with its checks, and the early sign-off of the placed database
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) run signoff/nsss.toml --only $(CI_CHECKS) --out build/signoff/ci-function -j $(NUM_THREADS)

ci-early: $(BUILD_DIR)/3_1_gplace.odb
	$(SIGNOFF) run signoff/nsss.toml --early $(BUILD_DIR)/3_1_gplace.odb --out build/signoff/ci-early -j $(NUM_THREADS)

# Revision 3's RTL and bench are patches of the base's, applied to copies
ci-r3: r3-sources
	$(SIGNOFF) run signoff/nsss_r3.toml --only design,bench --out build/signoff/ci-r3 -j $(NUM_THREADS)

# Clock polarity on the global placement, where every clock pin still hangs
# on its port's net, and its failing self-test
ci-polarity: $(BUILD_DIR)/3_1_gplace.odb
	$(MAKE) --no-print-directory clock-polarity clock-polarity-selftest POLARITY_ODB=$(BUILD_DIR)/3_1_gplace.odb

ci: model-check ci-function ci-r3 ci-flow ci-selftest spares-selftest ci-polarity power-sources power-sources-selftest ci-early \
  gate-test gate-test-r3 gate-test-selftest port-test port-test-r3

clean-flow:
	rm -rf $(BUILD_DIR)

include tests/bench.mk
include tests/port.mk
include flow/metal.mk
include flow/wait_power.mk
include flow/gate_test.mk
include flow/branch_hold.mk
