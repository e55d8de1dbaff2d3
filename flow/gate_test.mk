# Directed test of the trunk and hold clock gates, on the RTL and on each
# revision's final netlist. Included by the Makefile after tests/bench.mk,
# flow/stages.mk and flow/metal.mk, whose sources, folders and periods it uses.

.PHONY: gate-test gate-test-r3 gate-test-selftest gate-test-netlist eco-gate-test-netlist r3-gate-test-netlist

GATE_TEST_DIR     ?= build/gate_test
GATE_TEST_THREADS ?= 4
GATE_TEST_FAULTS  := tests/faults/hold_gate_handshake.patch tests/faults/hold_gate_core_reset.patch

# $(1): folder of the build and the log, $(2): options of scripts/gate_test.
# The verdict is the last line, and only GATE TEST PASS passes.
define gate_test_run
	@mkdir -p $(1)
	@$(PYTHON) scripts/gate_test --work $(1) --threads $(GATE_TEST_THREADS) $(2) > $(1)/gate_test_run.log 2>&1; \
	status=$$?; \
	grep -v '^GATE TEST' $(1)/gate_test_run.log; \
	tail -n 1 $(1)/gate_test_run.log; \
	exit $$status
endef

# RTL of revisions 1 and 3
gate-test:
	$(call gate_test_run,$(GATE_TEST_DIR)/rtl,--rtl $(RTL_FILES) $(BENCH_MODELS) --period-ns $(BENCH_PERIOD_NS))

gate-test-r3: r3-sources
	$(call gate_test_run,$(GATE_TEST_DIR)/r3,--rtl $(R3_RTL_FILES) $(BENCH_MODELS) --period-ns $(R3_PERIOD_NS) --abort-irq)

# Each fault patch goes into a copy of the RTL, and the test of that copy
# must fail in simulation. A failed build or a time-out is no catch.
gate-test-selftest:
	@status=0; \
	for fault in $(GATE_TEST_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(GATE_TEST_DIR)/selftest/$$name; \
	  if [ ! -f $$fault ]; then \
	    echo "gate-test self-test: $$fault does not exist: FAIL"; status=1; continue; \
	  fi; \
	  rm -rf $$copy/rtl $$copy/gate_test.log; \
	  mkdir -p $$copy; \
	  cp -r rtl $$copy/; \
	  if ! patch -s -p1 -d $$copy < $$fault; then \
	    echo "gate-test self-test: $$fault does not apply: FAIL"; status=1; continue; \
	  fi; \
	  log=$$copy/gate_test_run.log; \
	  if $(PYTHON) scripts/gate_test --work $$copy --threads $(GATE_TEST_THREADS) \
	      --rtl $(addprefix $$copy/,$(RTL_FILES)) $(BENCH_MODELS) --period-ns $(BENCH_PERIOD_NS) > $$log 2>&1; then \
	    tail -n 1 $$log; echo "gate-test self-test: the test passed $$name: FAIL"; status=1; \
	  elif ! grep -q '^GATE TEST FAIL' $$copy/gate_test.log 2>/dev/null; then \
	    tail -n 1 $$log; echo "gate-test self-test: $$name stopped the test without its verdict: FAIL"; status=1; \
	  else \
	    tail -n 1 $$log; echo "gate-test self-test: the test failed on $$name: PASS"; \
	  fi; \
	done; \
	exit $$status

# Final netlists, with the cell models of the wait-power check. The layout
# folders are only read.
GATE_TEST_WORK     ?= $(BUILD_DIR)/gate_test
ECO_GATE_TEST_WORK ?= $(ECO_DIR)/gate_test
R3_GATE_TEST_WORK  ?= $(R3_DIR)/gate_test

gate-test-netlist:
	$(call gate_test_run,$(GATE_TEST_WORK),--netlist $(BUILD_DIR)/6_final.v --period-ps $(REVISION_PERIOD))

eco-gate-test-netlist:
	$(call gate_test_run,$(ECO_GATE_TEST_WORK),--netlist $(ECO_DIR)/6_final.v --period-ps $(ECO_PERIOD))

r3-gate-test-netlist:
	$(call gate_test_run,$(R3_GATE_TEST_WORK),--netlist $(R3_DIR)/6_final.v --period-ps $(ECO_PERIOD) --abort-irq)
