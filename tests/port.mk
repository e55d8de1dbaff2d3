# Directed test of the register port handshakes, W1C against a hardware set and short core resets, on the
# RTL of revisions 1 and 3. Included by the Makefile after tests/bench.mk, whose models, periods and
# revision 3 sources it uses.

.PHONY: port-test port-test-r3

PORT_TEST_DIR     ?= build/port_test
PORT_TEST_THREADS ?= 4
PORT_TEST_TIMEOUT ?= 600
PORT_RTL_FILES    ?= $(RTL_FILES)
PORT_R3_RTL_FILES ?= $(R3_RTL_FILES)
PORT_BUILDS       ?= default lanes5
PORT_R3_BUILDS    ?= default
PORT_RUNS         ?= test=write_withdrawn_idle test=write_withdrawn_busy test=read_withdrawn_busy \
  test=random_master test=random_master,seed=2 test=pulse_aw_alone test=pulse_w_alone test=pulse_master_reset \
  test=master_reset_idle test=master_reset_ready test=done_w1c test=aborted_w1c \
  test=short_reset,pulse=1 test=short_reset,pulse=2

# The RTL's assertions stay on, so a run that trips one stops without a verdict
PORT_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module nsss_port_tb \
  -j $(PORT_TEST_THREADS)

# A build named lanesN sets the lane count through the testbench's defparam, as the bench's lane builds do
define port_test_build
	@mkdir -p $(@D)
	@echo "port-test: building $(@D)"
	@$(VERILATOR) $(PORT_VFLAGS) $(if $(filter lanes%,$*),+define+NSSS_NUM_LANES=$(patsubst lanes%,%,$*)) \
	  -Mdir $(@D) $(1) $(BENCH_MODELS) tb/nsss_port_tb.sv > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; echo "PORT TEST FAIL: build $(@D): Verilator failed, see $(@D)/build.log"; exit 1; }
endef

$(PORT_TEST_DIR)/rev1/%/Vnsss_port_tb: $(PORT_RTL_FILES) $(BENCH_MODELS) tb/nsss_port_tb.sv tests/port.mk
	$(call port_test_build,$(PORT_RTL_FILES))

$(PORT_TEST_DIR)/rev3/%/Vnsss_port_tb: $(PORT_R3_RTL_FILES) $(BENCH_MODELS) tb/nsss_port_tb.sv tests/port.mk \
    $(R3_DESIGN)
	$(call port_test_build,$(PORT_R3_RTL_FILES))

# $(1): folder of the revision, $(2): its builds, $(3): core_clk period, $(4): more plusargs. Every run of
# every build is made, and a run passes only with status 0 and PORT TEST PASS as its last line before
# Verilator's closing report. A run that stops without a verdict (an assertion of the RTL, a time-out)
# fails with the part it was in.
define port_test_runs
	@failures=0; total=0; first=""; \
	for build in $(2); do \
	  for run in $(PORT_RUNS); do \
	    log=$(1)/$$build/$$run.log; \
	    total=$$((total + 1)); \
	    start=$$(date +%s); \
	    timeout $(PORT_TEST_TIMEOUT) $(1)/$$build/Vnsss_port_tb $$(echo "+$$run" | sed 's/,/ +/g') \
	      +period_ns=$(3) $(4) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep '^PORT TEST' $$log | tail -n 1); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "PORT TEST PASS" ]; then \
	      echo "port-test: $$build $$run passed in $$seconds s"; \
	      continue; \
	    fi; \
	    if [ -z "$$verdict" ] || [ "$$verdict" = "PORT TEST PASS" ]; then \
	      part=$$(sed -n 's/^part \(.*\), axi edge .*/\1/p' $$log | tail -n 1); \
	      stop=$$(grep -m 1 -E '%(Fatal|Error)' $$log); \
	      if [ $$status -eq 124 ]; then stop="time-out after $(PORT_TEST_TIMEOUT) s"; fi; \
	      verdict="PORT TEST FAIL: $${part:-part unknown}: stopped without a verdict, $${stop:-exit status $$status}"; \
	    fi; \
	    echo "port-test: $$build $$run failed in $$seconds s, log $$log"; \
	    echo "$$verdict"; \
	    failures=$$((failures + 1)); \
	    if [ -z "$$first" ]; then first="$$build $$run: $${verdict#PORT TEST FAIL: }"; fi; \
	  done; \
	done; \
	if [ $$failures -ne 0 ]; then echo "PORT TEST FAIL: $$first ($$failures of $$total runs failed)"; exit 1; fi; \
	echo "PORT TEST PASS"
endef

port-test: $(foreach build,$(PORT_BUILDS),$(PORT_TEST_DIR)/rev1/$(build)/Vnsss_port_tb)
	$(call port_test_runs,$(PORT_TEST_DIR)/rev1,$(PORT_BUILDS),$(BENCH_PERIOD_NS))

port-test-r3: r3-sources $(foreach build,$(PORT_R3_BUILDS),$(PORT_TEST_DIR)/rev3/$(build)/Vnsss_port_tb)
	$(call port_test_runs,$(PORT_TEST_DIR)/rev3,$(PORT_R3_BUILDS),$(R3_PERIOD_NS),+abort_irq=1)
