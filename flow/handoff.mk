# Integration views of every revision. Included by the Makefile after flow/stages.mk.

STA     ?= sta
KLAYOUT ?= klayout

HANDOFF_REV1_PERIOD ?= $(REVISION_PERIOD)
HANDOFF_REV2_PERIOD ?= $(ECO_PERIOD)

.PHONY: handoff handoff-rev1 handoff-rev2 handoff-rev3 handoff-selftest

# The revisions one after the other, since each step is a large session
.NOTPARALLEL: handoff
handoff: handoff-rev1 handoff-rev2 handoff-rev3

# $(1): revision, $(2): folder of its final database, $(3): core_clk period,
# $(4): sign-off's parasitics of the revision
define handoff_views
	@test -f $(2)/6_final.odb || { echo "handoff of revision $(1) reads $(2)/6_final.odb, which does not exist"; exit 1; }
	rm -rf $(2)/handoff
	@mkdir -p $(2)/handoff
	$(call run_stage,env HANDOFF_STEP=physical $(call handoff_env,$(1),$(2),$(3),$(4)) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/handoff.tcl,handoff_physical)
	$(call run_stage,env HANDOFF_STEP=parasitics $(call handoff_env,$(1),$(2),$(3),$(4)) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/handoff.tcl,handoff_parasitics)
	$(call run_stage,env HANDOFF_STEP=sdc HANDOFF_MODE=func $(call handoff_env,$(1),$(2),$(3),$(4)) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/handoff.tcl,handoff_sdc_func)
	$(call run_stage,env HANDOFF_STEP=sdc HANDOFF_MODE=shift $(call handoff_env,$(1),$(2),$(3),$(4)) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/handoff.tcl,handoff_sdc_shift)
	$(call handoff_liberty,$(1),$(2),$(3),$(4),func,SS)
	$(call handoff_liberty,$(1),$(2),$(3),$(4),func,FF)
	$(call handoff_liberty,$(1),$(2),$(3),$(4),shift,SS)
	$(call handoff_liberty,$(1),$(2),$(3),$(4),shift,FF)
	$(call handoff_checks,$(2),$(3))
	@cd $(2)/handoff && { \
	  echo "# Written by flow/handoff.mk: $(DESIGN) revision $(1), core_clk $(3) ps, from $(abspath $(2))/6_final.odb"; \
	  grep '^source' reports/parasitics.txt | sed 's/^source/# parasitics:/'; \
	  for view in $(DESIGN).gds $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_FF.lib \
	      $(DESIGN)_shift_SS.lib $(DESIGN)_shift_FF.lib $(DESIGN).v $(DESIGN)_all_cells.v $(DESIGN)_lvs.v \
	      $(DESIGN)_SS.spef $(DESIGN)_FF.spef $(DESIGN)_TT.spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc; do \
	    printf '%s %s %s\n' "$$(sha256sum $$view | cut -d' ' -f1)" "$$(stat -c %s $$view)" $$view; \
	  done; } > manifest.txt
	@echo "handoff of revision $(1): $(2)/handoff"
endef

handoff_env = HANDOFF_REVISION=$(1) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_DIR=$(2)/handoff \
  HANDOFF_PERIOD=$(3) HANDOFF_SIGNOFF_SPEF=$(4)

# Each model in a session of its own, since with two corners loaded the fast
# model gets the slow clock-to-output. $(5): mode, $(6): corner
define handoff_liberty
	$(call run_stage,env HANDOFF_STEP=liberty HANDOFF_MODE=$(5) HANDOFF_CORNER=$(6) $(call handoff_env,$(1),$(2),$(3),$(4)) \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/handoff.tcl,handoff_liberty_$(5)_$(6))
endef

# Each view read back by a tool that takes it. $(1): the database's folder, $(2): period
define handoff_checks
	$(call run_stage,env HANDOFF_CHECK=abstract HANDOFF_DIR=$(1)/handoff \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) scripts/check_handoff.tcl,handoff_check_abstract)
	$(call run_stage,env HANDOFF_CHECK=models HANDOFF_DIR=$(1)/handoff HANDOFF_PERIOD=$(2) \
	  $(STA) -no_init -exit -threads $(NUM_THREADS) scripts/check_handoff.tcl,handoff_check_models)
	$(call run_stage,env HANDOFF_CHECK=shift_models HANDOFF_DIR=$(1)/handoff \
	  $(STA) -no_init -exit -threads $(NUM_THREADS) scripts/check_handoff.tcl,handoff_check_shift_models)
	$(call run_stage,env HANDOFF_CHECK=netlist HANDOFF_DIR=$(1)/handoff \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) scripts/check_handoff.tcl,handoff_check_netlist)
	$(call run_stage,env HANDOFF_CHECK=lvs HANDOFF_DIR=$(1)/handoff \
	  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) scripts/check_handoff.tcl,handoff_check_lvs)
	$(call run_stage,env HANDOFF_CHECK=timing HANDOFF_MODE=func HANDOFF_DIR=$(1)/handoff \
	  $(STA) -no_init -exit -threads $(NUM_THREADS) scripts/check_handoff.tcl,handoff_check_func)
	$(call run_stage,env HANDOFF_CHECK=timing HANDOFF_MODE=shift HANDOFF_DIR=$(1)/handoff \
	  $(STA) -no_init -exit -threads $(NUM_THREADS) scripts/check_handoff.tcl,handoff_check_shift)
	$(call run_stage,$(KLAYOUT) -b -r scripts/check_handoff_gds.py -rd gds=$(1)/handoff/$(DESIGN).gds \
	  -rd design=$(1)/handoff/reports/design.json -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt,handoff_check_gds)
endef

handoff-rev1:
	$(call handoff_views,1,$(BUILD_DIR),$(HANDOFF_REV1_PERIOD),$(REVISION_SIGNOFF_OUT)/parasitics)

# Logs of revision 2 go to its own folder, as the ECO rounds' do
handoff-rev2: override BUILD_DIR := $(ECO_DIR)
handoff-rev2:
	$(call handoff_views,2,$(ECO_DIR),$(HANDOFF_REV2_PERIOD),$(ECO_SIGNOFF_OUT)/parasitics)

HANDOFF_REV3_DIR := build/$(DESIGN)_r3

handoff-rev3: override BUILD_DIR := $(HANDOFF_REV3_DIR)
handoff-rev3:
	$(call handoff_views,3,$(HANDOFF_REV3_DIR),$(HANDOFF_REV2_PERIOD),build/signoff/$(DESIGN)_r3/parasitics)

# The checks must fail on damaged copies of revision 1's views
handoff-selftest:
	OPENROAD="$(OPENROAD)" STA="$(STA)" KLAYOUT="$(KLAYOUT)" NUM_THREADS=$(NUM_THREADS) \
	  HANDOFF_PERIOD=$(HANDOFF_REV1_PERIOD) scripts/check_handoff_selftest.sh $(BUILD_DIR)/handoff $(BUILD_DIR)/handoff_selftest
