# Clock polarity of the layout. Included by the Makefile, whose BUILD_DIR
# and OPENROAD it uses.

.PHONY: clock-polarity clock-polarity-selftest

# Every clock gate, flip-flop and SRAM clock pin against core_clk and
# axi_clk, through buffers and gate outputs only. The log goes next to the
# database. A run passes only with the script's PASS line, so a session that
# stops early fails.
POLARITY_ODB ?= $(BUILD_DIR)/6_final.odb

define check_polarity
	env POLARITY_ODB=$(1) $(OPENROAD) -no_init -exit scripts/check_clock_polarity.tcl > $(2) 2>&1
endef

clock-polarity:
	@log=$(basename $(POLARITY_ODB))_polarity.log; \
	$(call check_polarity,$(POLARITY_ODB),$$log) && grep -q '^CLOCK POLARITY PASS' $$log || { \
	  grep -E '^(count|FAIL|CLOCK POLARITY|\.\.\.)' $$log || tail -n 5 $$log; \
	  echo "clock polarity check of $(POLARITY_ODB) failed, see $$log"; exit 1; }; \
	grep -E '^(count|CLOCK POLARITY PASS)' $$log

# The check must fail on three copies of the database: one with an inverter
# before the CLK of u_regs.g_doppler[0].u_gate.u_icg, one with a spare
# flip-flop clocked from a tie cell and one with a flip-flop swapped for
# SDFLx1. Each must fail on the damaged pin, and on nothing but the damage.
POLARITY_SELFTEST_DIR = $(BUILD_DIR)/polarity-selftest

clock-polarity-selftest:
	@mkdir -p $(POLARITY_SELFTEST_DIR)
	@for damage in inverter tie edge; do \
	  copy=$(POLARITY_SELFTEST_DIR)/$$damage.odb; \
	  env POLARITY_INPUT=$(POLARITY_ODB) POLARITY_OUTPUT=$$copy POLARITY_DAMAGE=$$damage \
	    $(OPENROAD) -no_init -exit scripts/damage_clock_polarity.tcl > $(POLARITY_SELFTEST_DIR)/$$damage.log 2>&1; \
	  expected=$$(sed -n 's/^expect //p' $(POLARITY_SELFTEST_DIR)/$$damage.log); \
	  cell=$$(sed -n 's/^cell //p' $(POLARITY_SELFTEST_DIR)/$$damage.log); \
	  test -n "$$expected" -a -n "$$cell" -a -f $$copy || { tail -n 5 $(POLARITY_SELFTEST_DIR)/$$damage.log; \
	    echo "clock polarity self-test: no $$damage copy of $(POLARITY_ODB) was written: FAIL"; exit 1; }; \
	  log=$(POLARITY_SELFTEST_DIR)/$${damage}_check.log; \
	  if $(call check_polarity,$$copy,$$log); then \
	    echo "clock polarity self-test: the check passed the $$damage copy: FAIL"; exit 1; \
	  fi; \
	  grep -q '^CLOCK POLARITY FAIL: [0-9]' $$log && grep -qF "$$expected" $$log || { \
	    tail -n 5 $$log; echo "clock polarity self-test: the check did not name the $$damage pin: FAIL"; exit 1; }; \
	  if grep '^FAIL polarity/' $$log | grep -vqF "$$cell"; then \
	    grep '^FAIL polarity/' $$log | grep -vF "$$cell" | head -n 5; \
	    echo "clock polarity self-test: the check failed on more than the $$damage copy's damage: FAIL"; exit 1; \
	  fi; \
	  grep -F "$$expected" $$log; grep '^CLOCK POLARITY FAIL' $$log; \
	  rm -f $$copy; \
	  echo "clock polarity self-test: the check failed on the $$damage copy: PASS"; \
	done
