# Revision 3: the interrupt on an aborted run, by metal only on revision 2's
# final layout. Included by the Makefile after flow/stages.mk, whose
# run_stage, BUILD_DIR, ECO_DIR, NUM_THREADS, OPENROAD, YOSYS and PYTHON it
# uses, and after tests/bench.mk for the revision-3 sources.

.PHONY: r3 r3-synth r3-route r3-signoff r3-own-checks r3-clock-report r3-figures r3-scan-sim \
  r3-frozen r3-record r3-selftest

R3_DIR := build/nsss_r3
R3_BASE := $(ECO_DIR)
R3_SIGNOFF_OUT ?= build/signoff/nsss_r3
R3_SIGNOFF_FLAGS ?=
R3_REGISTERS := eco/r3/registers.txt
R3_REVISION1 := $(BUILD_DIR)
SPARE_LIST := $(R3_REVISION1)/spares.txt

r3-synth r3-route r3 r3-clock-report r3-figures r3-scan-sim r3-frozen r3-record: BUILD_DIR := $(R3_DIR)

# Synthesis of revision 3's RTL, as the base's: its netlist is revision 3's
# reference for equivalence
$(R3_DIR)/1_synth.v: $(R3_SRC)/rtl/nsss_regs.sv $(R3_DESIGN) flow/synth.tcl flow/setup.tcl
	$(call run_stage,env DESIGN_TOP=$(DESIGN) SYNTH_NETLIST=$@ RTL_FILES="$(R3_RTL_FILES)" \
	  $(YOSYS) -c flow/synth.tcl,1_synth)

r3-synth: $(R3_DIR)/1_synth.v

# The patch: the changed registers' cones, their difference mapped onto the
# spare masters, and the edit of revision 2's database
$(R3_DIR)/patch.v $(R3_DIR)/patch.json &: $(R3_DIR)/1_synth.v $(R3_BASE)/6_final.v $(R3_REGISTERS) flow/metal_patch.py
	$(call run_stage,$(PYTHON) flow/metal_patch.py cones --base $(R3_BASE)/6_final.v --new $(R3_DIR)/1_synth.v \
	  --registers $(R3_REGISTERS) --verilog $(R3_DIR)/patch.v --json $(R3_DIR)/patch.json,patch_cones)

$(R3_DIR)/patch_mapped.v: $(R3_DIR)/patch.v flow/metal_map.tcl $(SPARE_LIST)
	$(call run_stage,env PATCH_VERILOG=$(R3_DIR)/patch.v PATCH_MAPPED=$@ \
	  SPARE_MASTERS="$$(awk 'NR > 1 && $$2 !~ /^(SDFH|TIE)/ {print $$2}' $(SPARE_LIST) | sort -u | tr '\n' ' ')" \
	  $(YOSYS) -c flow/metal_map.tcl,patch_map)

$(R3_DIR)/patch.txt: $(R3_DIR)/patch_mapped.v $(R3_DIR)/patch.json
	$(call run_stage,$(PYTHON) flow/metal_patch.py instructions --json $(R3_DIR)/patch.json \
	  --mapped $(R3_DIR)/patch_mapped.v --base $(R3_BASE)/6_final.v --base-def $(R3_BASE)/6_final.def \
	  --out $@,patch_instructions)

# Edit and route, up to four times. A spare whose pin the held wires block
# shows as a violation that the router's passes cannot clear, or that the
# check against the base layout (flow/metal_drc.tcl) finds after the splice,
# and the next edit leaves that spare out (metal_avoid.txt).
R3_LAYERS ?= M2-M4
R3_ROUTE_PASSES ?= 12
R3_ATTEMPTS ?= 4

r3_edit = env METAL_BASE=$(R3_BASE)/6_final.odb METAL_SPARES=$(SPARE_LIST) METAL_AVOID=$(R3_DIR)/metal_avoid.txt \
  METAL_INSTRUCTIONS=$(R3_DIR)/patch.txt METAL_OUTPUT=$(R3_DIR)/r3_patch.odb METAL_RECORD=$(R3_DIR)/edit_record.txt \
  METAL_NETS=$(R3_DIR)/metal_nets.txt METAL_CHAINS_IN=$(R3_REVISION1)/scan_chains.txt \
  METAL_CHAINS_OUT=$(R3_DIR)/scan_chains.txt $(OPENROAD) -no_init -exit flow/metal_edit.tcl

r3_route = env BUILD_DIR=$(R3_DIR) METAL_BASE=$(R3_BASE)/6_final.odb METAL_INPUT=$(R3_DIR)/r3_patch.odb \
  METAL_NETS=$(R3_DIR)/metal_nets.txt \
  METAL_LAYERS=$(R3_LAYERS) METAL_ROUTE_PASSES=$(R3_ROUTE_PASSES) PYTHON=$(PYTHON) \
  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/metal_route.tcl

$(R3_DIR)/metal_route.odb: $(R3_DIR)/patch.txt $(R3_BASE)/6_final.odb flow/metal_edit.tcl flow/metal_route.tcl \
    flow/metal_drc.tcl scripts/metal_def.py
	rm -f $@ $(R3_DIR)/metal_route_unchecked.odb $(R3_DIR)/metal_route.def $(R3_DIR)/metal_avoid.txt
	@touch $(R3_DIR)/metal_avoid.txt
	@for attempt in $$(seq 1 $(R3_ATTEMPTS)); do \
	  start=$$(date +%s); \
	  $(r3_edit) > $(R3_DIR)/metal_edit_$$attempt.log 2>&1 || { tail -n 20 $(R3_DIR)/metal_edit_$$attempt.log; exit 1; }; \
	  rm -f $(R3_DIR)/metal_route_drc.rpt; \
	  if $(r3_route) > $(R3_DIR)/metal_route_$$attempt.log 2>&1; then \
	    echo "metal_route $$(( $$(date +%s) - start )) s, attempt $$attempt" | tee -a $(R3_DIR)/runtimes.txt; exit 0; \
	  fi; \
	  test -s $(R3_DIR)/metal_route_drc.rpt || { tail -n 20 $(R3_DIR)/metal_route_$$attempt.log; exit 1; }; \
	  $(PYTHON) flow/metal_patch.py blocked --edit $(R3_DIR)/edit_record.txt --nets $(R3_DIR)/metal_nets.txt \
	    --drc $(R3_DIR)/metal_route_drc.rpt > $(R3_DIR)/metal_blocked.txt || exit 1; \
	  echo "metal_route attempt $$attempt left violations; spares left out next: $$(tr '\n' ' ' < $(R3_DIR)/metal_blocked.txt)"; \
	  cat $(R3_DIR)/metal_blocked.txt >> $(R3_DIR)/metal_avoid.txt; \
	done; \
	echo "metal_route: violations remain after $(R3_ATTEMPTS) attempts, see $(R3_DIR)/metal_route_drc.rpt"; exit 1

r3-route: $(R3_DIR)/metal_route.odb

# Final views. Fill is already in place, so the fill step adds nothing.
$(R3_DIR)/6_final.odb $(R3_DIR)/6_final.def $(R3_DIR)/6_final.v $(R3_DIR)/6_final.gds &: $(R3_DIR)/metal_route.odb \
    flow/finish.tcl
	$(call run_stage,env ROUTED_ODB=$(R3_DIR)/metal_route.odb \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/finish.tcl,6_finish)

r3: $(R3_DIR)/6_final.gds

R3_SIGNOFF_JOBS ?= $(NUM_THREADS)

r3-signoff: r3-sources
	$(SIGNOFF) run signoff/nsss_r3.toml --out $(R3_SIGNOFF_OUT) -j $(R3_SIGNOFF_JOBS) $(R3_SIGNOFF_FLAGS)

# Own checks of revision 3, on its final layout and sign-off's parasitics
r3-own-checks: r3-clock-report r3-clock-polarity r3-figures r3-scan-sim r3-frozen xcheck-r3 r3-selftest r3-wait-power \
  r3-gate-test-netlist r3-branch-hold

r3-clock-polarity:
	$(MAKE) --no-print-directory clock-polarity POLARITY_ODB=$(R3_DIR)/6_final.odb

r3-clock-report:
	$(call run_stage,env SIGNOFF_SPEF_DIR=$(R3_SIGNOFF_OUT)/parasitics \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl,clock_report)

r3-figures:
	$(call run_stage,env FIGURES_ODB=$(R3_DIR)/6_final.odb FIGURES_PERIOD=$(ECO_PERIOD) \
	  SIGNOFF_SPEF_DIR=$(R3_SIGNOFF_OUT)/parasitics $(OPENROAD) -no_init -exit scripts/report_figures.tcl,figures)

r3-scan-sim:
	$(call run_stage,scripts/scan_shift_sim --netlist $(R3_DIR)/6_final.v --chains $(R3_DIR)/scan_chains.txt \
	  --work $(R3_DIR)/scan_sim,scan_sim)

# Macros and supply grid against revision 2, as for the ECO rounds
r3-frozen:
	@log=$(R3_DIR)/6_final_frozen.log; \
	env REVISION_ODB=$(R3_BASE)/6_final.odb ROUND_ODB=$(R3_DIR)/6_final.odb $(OPENROAD) -no_splash -no_init -exit \
	  scripts/check_frozen_layout.tcl > $$log 2>&1; \
	cat $$log; \
	case "$$(tail -n 1 $$log)" in "PASS frozen layout"*) ;; *) echo "FAIL r3-frozen, see $$log"; exit 1 ;; esac

# The DEF comparison must pass the result and fail on each bad copy of it,
# and the splice on a router's result with one held net moved
r3-selftest:
	$(PYTHON) scripts/metal_def.py selftest --base $(R3_BASE)/6_final.def --result $(R3_DIR)/6_final.def \
	  --nets $(R3_DIR)/metal_nets.txt --edit $(R3_DIR)/edit_record.txt --config signoff/nsss_r3.toml \
	  --except-layers M5,V4 --tech-lef $(TECH_LEF) \
	  --scratch $(R3_DIR)/metal_scratch.def --routed $(R3_DIR)/metal_scratch_routed.def

# Record of the change: the spares used, the nets, the layers that its wires
# touch against revision 2, and timing of both revisions from their
# sign-offs. RECORD_DIR is R3_DIR unless given (runs/r3 for committing).
R3_RECORD_DIR ?= $(R3_DIR)
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The excepted nets may differ on M5 and V4 alone, where revision 2 wires
# them. The record is written only after the comparison passes.
r3-record:
	$(PYTHON) scripts/metal_def.py compare --base $(R3_BASE)/6_final.def --result $(R3_DIR)/6_final.def \
	  --nets $(R3_DIR)/metal_nets.txt --edit $(R3_DIR)/edit_record.txt --config signoff/nsss_r3.toml \
	  --except-layers M5,V4 --tech-lef $(TECH_LEF) > $(R3_DIR)/metal_compare.log 2>&1 \
	  || { grep -h '^FAIL' $(R3_DIR)/metal_compare.log || tail -n 20 $(R3_DIR)/metal_compare.log; exit 1; }
	$(PYTHON) scripts/r3_record.py --edit $(R3_DIR)/edit_record.txt --nets $(R3_DIR)/metal_nets.txt \
	  --compare $(R3_DIR)/metal_compare.log --base-report $(ECO_SIGNOFF_OUT)/report.json \
	  --report $(R3_SIGNOFF_OUT)/report.json --output $(R3_RECORD_DIR)/r3_record.txt
