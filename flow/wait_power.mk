# Standard-cell power of a revision's final layout while a run waits for a
# subframe and while the block is idle, against one busy occurrence. Included
# by the Makefile after flow/stages.mk and flow/metal.mk, whose BUILD_DIR,
# ECO_DIR, R3_DIR, periods and sign-off folders it uses.

.PHONY: wait_power eco-wait-power r3-wait-power wait-power-selftest wait-power-split-selftest

WAIT_POWER_THREADS ?= 4
WAIT_POWER_DIR ?= $(BUILD_DIR)/wait_power
ECO_WAIT_POWER_DIR ?= $(ECO_DIR)/wait_power
R3_WAIT_POWER_DIR ?= $(R3_DIR)/wait_power

# $(1): layout folder, $(2): its sign-off folder, $(3): core_clk period in ps,
# $(4): folder of the simulation and the log. The layout and sign-off folders
# are only read.
define wait_power_check
	@mkdir -p $(4)
	@$(PYTHON) scripts/wait_power --netlist $(1)/6_final.v --odb $(1)/6_final.odb --spef $(2)/parasitics/TT.spef \
	  --period $(3) --work $(4) --threads $(WAIT_POWER_THREADS) > $(4)/wait_power.log 2>&1; \
	status=$$?; \
	grep -E '^(SPLIT|POWER|RATIO|run time)' $(4)/wait_power.log; \
	tail -n 1 $(4)/wait_power.log; \
	exit $$status
endef

wait_power:
	$(call wait_power_check,$(BUILD_DIR),$(SIGNOFF_OUT),$(REVISION_PERIOD),$(WAIT_POWER_DIR))

eco-wait-power:
	$(call wait_power_check,$(ECO_DIR),$(ECO_SIGNOFF_OUT),$(ECO_PERIOD),$(ECO_WAIT_POWER_DIR))

r3-wait-power:
	$(call wait_power_check,$(R3_DIR),$(R3_SIGNOFF_OUT),$(ECO_PERIOD),$(R3_WAIT_POWER_DIR))

# Revision 1's split with one part left out of its sum must fail. It reads
# the tables of the last run in WAIT_POWER_DIR and fails without them.
define wait_power_split_selftest
	@log=$(WAIT_POWER_DIR)/split_selftest.log; \
	mkdir -p $(WAIT_POWER_DIR); \
	if $(PYTHON) scripts/wait_power --netlist $(BUILD_DIR)/6_final.v --odb $(BUILD_DIR)/6_final.odb \
	    --spef $(SIGNOFF_OUT)/parasitics/TT.spef --period $(REVISION_PERIOD) --work $(WAIT_POWER_DIR) \
	    --reuse-tables --break-split root-tree > $$log 2>&1; then \
	  tail -n 5 $$log; echo "wait_power split self-test: the check passed a split without the root tree: FAIL"; exit 1; \
	elif ! grep -q '^FAIL wait_power: split: ' $$log; then \
	  tail -n 5 $$log; echo "wait_power split self-test: the check did not fail on the split: FAIL"; exit 1; \
	else grep -E '^(BREAK|SPLIT|FAIL)' $$log; echo "wait_power split self-test: the check failed on a broken split: PASS"; fi
endef

wait-power-split-selftest:
	$(wait_power_split_selftest)

# The testbench offers a subframe in the wait window of revision 1, so the
# state check must fail there, at the ports. It reuses the check's build, so
# it runs after the check, and the split's self-test follows on its tables.
wait-power-selftest: wait_power
	@mkdir -p $(WAIT_POWER_DIR)
	@log=$(WAIT_POWER_DIR)/selftest.log; \
	if $(PYTHON) scripts/wait_power --netlist $(BUILD_DIR)/6_final.v --odb $(BUILD_DIR)/6_final.odb \
	    --spef $(SIGNOFF_OUT)/parasitics/TT.spef --period $(REVISION_PERIOD) --work $(WAIT_POWER_DIR) \
	    --threads $(WAIT_POWER_THREADS) --break-state wait > $$log 2>&1; then \
	  tail -n 5 $$log; echo "wait_power self-test: the check passed a wait with a subframe offered: FAIL"; exit 1; \
	elif ! grep -q '^FAIL wait_power: state check: wait: ' $$log; then \
	  tail -n 5 $$log; echo "wait_power self-test: the check did not fail on the wait's state: FAIL"; exit 1; \
	else grep -E '^(BREAK|FAIL)' $$log; echo "wait_power self-test: the check failed on a broken wait: PASS"; fi
	$(wait_power_split_selftest)
