# Hold at FF between the ungated clock branch and the gated ones. Included by
# the Makefile after flow/stages.mk and flow/metal.mk, whose BUILD_DIR,
# ECO_DIR, R3_DIR, periods and sign-off folders it uses.

.PHONY: branch_hold eco-branch-hold r3-branch-hold branch-hold-selftest

BRANCH_HOLD_RESERVE ?= 5.0
BRANCH_HOLD_THREADS ?= 1

# $(1): layout folder, $(2): its sign-off folder, $(3): core_clk period in ps,
# $(4): log, $(5): reserve in ps if not BRANCH_HOLD_RESERVE. The layout and
# sign-off folders are only read. A run passes only with the script's PASS
# line, so a session that stops early fails.
define branch_hold_run
	env BRANCH_HOLD_ODB=$(1)/6_final.odb BRANCH_HOLD_PERIOD=$(3) SIGNOFF_SPEF_DIR=$(2)/parasitics \
	  BRANCH_HOLD_RESERVE=$(if $(5),$(5),$(BRANCH_HOLD_RESERVE)) $(OPENROAD) -no_init -exit -threads $(BRANCH_HOLD_THREADS) \
	  scripts/branch_hold.tcl > $(4) 2>&1
endef

define branch_hold_check
	@$(call branch_hold_run,$(1),$(2),$(3),$(4)); \
	status=$$?; \
	grep -E '^(Branch hold|registers|irq register|hold|time|run time)' $(4); \
	last=$$(tail -n 1 $(4)); \
	case "$$last" in \
	  "PASS branch_hold"*) echo "$$last"; exit $$status ;; \
	  "FAIL branch_hold"*) echo "$$last"; exit 1 ;; \
	  *) echo "FAIL branch_hold: the check of $(1) stopped early, see $(4)"; exit 1 ;; \
	esac
endef

branch_hold:
	$(call branch_hold_check,$(BUILD_DIR),$(SIGNOFF_OUT),$(REVISION_PERIOD),$(BUILD_DIR)/branch_hold.log)

eco-branch-hold:
	$(call branch_hold_check,$(ECO_DIR),$(ECO_SIGNOFF_OUT),$(ECO_PERIOD),$(ECO_DIR)/branch_hold.log)

r3-branch-hold:
	$(call branch_hold_check,$(R3_DIR),$(R3_SIGNOFF_OUT),$(ECO_PERIOD),$(R3_DIR)/branch_hold.log)

# The check must fail on revision 1 without sign-off's FF parasitics, and
# with the reserve at least 1 ps above the largest slack of its last run,
# where every class that has a path must fail on the reserve. It reads that
# run's log and fails without it.
BRANCH_HOLD_SELFTEST_DIR = $(BUILD_DIR)/branch-hold-selftest

branch-hold-selftest:
	@mkdir -p $(BRANCH_HOLD_SELFTEST_DIR)
	@log=$(BRANCH_HOLD_SELFTEST_DIR)/no_spef.log; \
	if env BRANCH_HOLD_ODB=$(BUILD_DIR)/6_final.odb BRANCH_HOLD_PERIOD=$(REVISION_PERIOD) \
	    SIGNOFF_SPEF_DIR=$(BRANCH_HOLD_SELFTEST_DIR) $(OPENROAD) -no_init -exit scripts/branch_hold.tcl > $$log 2>&1; then \
	  tail -n 5 $$log; echo "branch_hold self-test: the check passed without FF parasitics: FAIL"; exit 1; \
	elif ! tail -n 1 $$log | grep -q "^FAIL branch_hold: .*cannot read sign-off's FF parasitics"; then \
	  tail -n 5 $$log; echo "branch_hold self-test: the check did not name the missing parasitics: FAIL"; exit 1; \
	else tail -n 1 $$log; echo "branch_hold self-test: the check failed without FF parasitics: PASS"; fi
	@figures=$$(awk '$$1 == "hold" && $$5 == "ps" {print $$4}' $(BUILD_DIR)/branch_hold.log 2>/dev/null); \
	test -n "$$figures" || { echo "branch_hold self-test: no slack in $(BUILD_DIR)/branch_hold.log to raise the reserve above: FAIL"; exit 1; }; \
	reserve=$$(echo "$$figures" | awk 'NR == 1 || $$1 > top {top = $$1} END {printf "%.0f", top + 1.5}'); \
	log=$(BRANCH_HOLD_SELFTEST_DIR)/reserve.log; \
	echo "branch_hold self-test: reserve raised to $$reserve ps over $$(echo $$figures | wc -w) slacks"; \
	if $(call branch_hold_run,$(BUILD_DIR),$(SIGNOFF_OUT),$(REVISION_PERIOD),$$log,$$reserve); then \
	  tail -n 5 $$log; echo "branch_hold self-test: the check passed a reserve above every slack: FAIL"; exit 1; \
	fi; \
	below=$$(grep -c '^hold .* ps .* FAIL$$' $$log); \
	grep '^hold ' $$log; tail -n 1 $$log; \
	if [ "$$below" -ne "$$(echo $$figures | wc -w)" ] || ! tail -n 1 $$log | grep -q '^FAIL branch_hold: .*below the reserve'; then \
	  echo "branch_hold self-test: $$below classes failed on the reserve, not $$(echo $$figures | wc -w): FAIL"; exit 1; \
	fi; \
	echo "branch_hold self-test: the check failed on a reserve above its slacks: PASS"
