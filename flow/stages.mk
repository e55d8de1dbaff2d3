# Stages after placement, and the checks of the final layout. Included by the
# Makefile, whose run_stage, BUILD_DIR, NUM_THREADS and FLOW_PERIOD it uses.

SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt

.PHONY: closure eco1 eco2 eco3 eco-signoff clock_report figures scan_sim

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/setup.tcl constraints/func.sdc
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/cts.tcl,4_cts)
	$(call check_spares,$@)

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb flow/route.tcl flow/setup.tcl constraints/func.sdc
	$(call run_stage,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/route.tcl,5_route)
	$(call check_spares,$@)

# $(1): a round's tag, $(2): its environment, $(3): its output. A round whose
# router stopped on DRT-1231 has written no output but the database before its
# route and the pins without an access point; its reroute step starts again
# from that database, at most five times.
define eco_reroute
	@for attempt in 1 2 3 4 5; do \
	  test -f $(3) && exit 0; \
	  test -s $(BUILD_DIR)/$(1)_access_pins.txt || { echo "$(1) wrote neither $(3) nor a list of pins"; exit 1; }; \
	  start=$$(date +%s); \
	  env $(2) ECO_STEP=reroute ECO_INPUT=$(BUILD_DIR)/$(1)_preroute.odb ECO_OUTPUT=$(3) \
	    $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/eco.tcl > $(BUILD_DIR)/$(1)_reroute$$attempt.log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/$(1)_reroute$$attempt.log; echo "$(1)_reroute$$attempt failed, see $(BUILD_DIR)/$(1)_reroute$$attempt.log"; exit 1; }; \
	  echo "$(1)_reroute$$attempt $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/runtimes.txt; \
	done; \
	test -f $(3) || { echo "$(1): the router stopped on DRT-1231 in each of five reroutes"; exit 1; }
endef

# Closure ECO of revision 1 on the routed database: the last hold and slew
# misses on extracted parasitics, at revision 1's period. Its second session
# extracts the result and records its timing.
REVISION_PERIOD ?= 904.22
$(BUILD_DIR)/5_2_closure.odb: $(BUILD_DIR)/5_route.odb flow/eco.tcl flow/clock_closure.tcl flow/setup.tcl constraints/func.sdc
	rm -f $@ $(BUILD_DIR)/closure_changes.txt $(BUILD_DIR)/closure_input.spef \
	  $(BUILD_DIR)/closure_preroute.odb $(BUILD_DIR)/closure_access_pins.txt
	$(call run_stage,env ECO_KIND=closure ECO_ROUND=1 ECO_PERIOD=$(REVISION_PERIOD) RESERVE_PERIOD=$(ECO_PERIOD) \
	  ECO_INPUT=$(BUILD_DIR)/5_route.odb ECO_OUTPUT=$(BUILD_DIR)/5_2_closure.odb \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/eco.tcl,5_2_closure)
	$(call eco_reroute,closure,ECO_KIND=closure ECO_ROUND=1 ECO_PERIOD=$(REVISION_PERIOD),$@)
	$(call check_spares,$@)
	$(call run_stage,env ECO_STEP=extract ECO_KIND=closure ECO_ROUND=1 ECO_PERIOD=$(REVISION_PERIOD) RESERVE_PERIOD=$(ECO_PERIOD) \
	  ECO_INPUT=$(BUILD_DIR)/5_2_closure.odb ECO_SPEF=$(BUILD_DIR)/closure.spef \
	  ECO_RECORD=$(BUILD_DIR)/closure_changes.txt \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/eco.tcl,5_2_closure_timing)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.gds &: \
    $(BUILD_DIR)/5_2_closure.odb flow/finish.tcl flow/setup.tcl
	$(call run_stage,env ROUTED_ODB=$(BUILD_DIR)/5_2_closure.odb \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/finish.tcl,6_finish)
	$(call check_spares,$(BUILD_DIR)/6_final.odb)

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
closure: $(BUILD_DIR)/5_2_closure.odb
finish: $(BUILD_DIR)/6_final.gds

# ECO to 1152 MHz
# Revision 1 stays as it is: a round never makes its files, and only reads the
# final layout. Running a round again removes the later rounds, so that the
# count since revision 1 stays true.
ECO_DIR ?= build/$(DESIGN)_eco
ECO_START := $(BUILD_DIR)/6_final.odb
ECO_PERIOD ?= 868.05
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco
REVISION_SIGNOFF_OUT ?= build/signoff/$(DESIGN)

eco1 eco2 eco3 eco-signoff: BUILD_DIR := $(ECO_DIR)

# $(1): round, $(2): its input, $(3): sign-off's parasitics of the input,
# which the round reads if they are newer than the input and
# ECO_SIGNOFF_SPEF is yes; otherwise it extracts the input itself
ECO_SIGNOFF_SPEF ?= yes

define eco_round
	@test -f $(2) || { echo "eco$(1) starts from $(2), which does not exist"; exit 1; }
	@mkdir -p $(ECO_DIR)
	rm -f $(foreach later,$(filter-out $(wordlist 1,$(1),1 2 3),1 2 3),$(ECO_DIR)/eco$(later).odb $(ECO_DIR)/eco$(later)_changes.txt) \
	  $(ECO_DIR)/eco$(1).odb $(ECO_DIR)/eco$(1)_preroute.odb $(ECO_DIR)/eco$(1)_access_pins.txt
	$(call run_stage,env ECO_ROUND=$(1) ECO_PERIOD=$(ECO_PERIOD) ECO_INPUT=$(2) ECO_OUTPUT=$(ECO_DIR)/eco$(1).odb \
	  $(if $(filter yes,$(ECO_SIGNOFF_SPEF)),ECO_SPEF_SLOW=$(3)/SS.spef ECO_SPEF_FAST=$(3)/FF.spef) \
	  $(if $(ECO_SETUP_MOVES),ECO_SETUP_MOVES=$(ECO_SETUP_MOVES)) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/eco.tcl,eco$(1))
	$(call eco_reroute,eco$(1),ECO_ROUND=$(1) ECO_PERIOD=$(ECO_PERIOD),$(ECO_DIR)/eco$(1).odb)
	$(call check_spares,$(ECO_DIR)/eco$(1).odb)
	$(call run_stage,env ECO_STEP=extract ECO_ROUND=$(1) ECO_PERIOD=$(ECO_PERIOD) ECO_INPUT=$(ECO_DIR)/eco$(1).odb \
	  ECO_SPEF=$(ECO_DIR)/eco$(1).spef ECO_RECORD=$(ECO_DIR)/eco$(1)_changes.txt \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/eco.tcl,eco$(1)_timing)
	$(call run_stage,env ROUTED_ODB=$(ECO_DIR)/eco$(1).odb \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/finish.tcl,eco$(1)_finish)
	$(call check_spares,$(ECO_DIR)/6_final.odb)
endef

eco1:
	$(call eco_round,1,$(ECO_START),$(REVISION_SIGNOFF_OUT)/parasitics)

eco2:
	$(call eco_round,2,$(ECO_DIR)/eco1.odb,$(ECO_SIGNOFF_OUT)/parasitics)

eco3:
	$(call eco_round,3,$(ECO_DIR)/eco2.odb,$(ECO_SIGNOFF_OUT)/parasitics)

ECO_SIGNOFF_FLAGS ?=
ECO_SIGNOFF_JOBS ?= $(NUM_THREADS)

eco-signoff:
	$(SIGNOFF) run signoff/nsss_eco.toml -D build=$(ECO_DIR) --out $(ECO_SIGNOFF_OUT) -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS)

# Own checks of revision 2, on its final layout and sign-off's parasitics.
# The scan chains are revision 1's, since the ECO keeps every flip-flop.
REVISION_DIR := $(BUILD_DIR)

.PHONY: eco-own-checks eco-clock-report eco-figures eco-scan-sim
eco-own-checks: eco-clock-report eco-clock-polarity eco-figures eco-scan-sim eco-wait-power eco-gate-test-netlist eco-branch-hold

eco-clock-polarity:
	$(MAKE) --no-print-directory clock-polarity POLARITY_ODB=$(ECO_DIR)/6_final.odb

eco-clock-report eco-figures eco-scan-sim: BUILD_DIR := $(ECO_DIR)

eco-clock-report:
	$(call run_stage,env SIGNOFF_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl,clock_report)

eco-figures:
	$(call run_stage,env FIGURES_ODB=$(ECO_DIR)/6_final.odb FIGURES_PERIOD=$(ECO_PERIOD) \
	  SIGNOFF_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics $(OPENROAD) -no_init -exit scripts/report_figures.tcl,figures)

eco-scan-sim:
	$(call run_stage,scripts/scan_shift_sim --netlist $(ECO_DIR)/6_final.v --chains $(REVISION_DIR)/scan_chains.txt \
	  --work $(ECO_DIR)/scan_sim,scan_sim)

# Checks of the final layout
clock_report: $(BUILD_DIR)/6_final.odb
	$(call run_stage,$(OPENROAD) -no_init -exit scripts/clock_report.tcl,clock_report)

figures: $(BUILD_DIR)/6_final.odb
	$(call run_stage,env FIGURES_ODB=$(BUILD_DIR)/6_final.odb \
	  $(OPENROAD) -no_init -exit scripts/report_figures.tcl,figures)

scan_sim: $(BUILD_DIR)/6_final.v $(SCAN_CHAINS)
	$(call run_stage,scripts/scan_shift_sim --netlist $(BUILD_DIR)/6_final.v --chains $(SCAN_CHAINS) \
	  --work $(BUILD_DIR)/scan_sim,scan_sim)
