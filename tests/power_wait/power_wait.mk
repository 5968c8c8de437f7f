# ============================================================================
# power_wait.mk
# Power sequencer's wait after pwr_req falls, by simulation
# ============================================================================

# The sequencer alone on a release's sources, with the bench's regulator,
# clamps and partition. The RTL's assertions are left out, as in sign-off's
# mutants check, so that only the bench's checks count
POWER_WAIT_DIR     := $(CHECKS_DIR)/power_wait
POWER_WAIT_BENCH   := tests/power_wait/power_wait_tb.sv
POWER_WAIT_THREADS ?= 2
POWER_WAIT_INPUTS   = $(POWER_WAIT_BENCH) tests/power_wait/power_wait.mk

# File list and run: folder, source folder, the sequencer's file. The exit
# status is kept beside the log
define power_wait_run
	rm -f $(1)/run.log $(1)/status
	mkdir -p $(1)
	printf '%s\n' $(2)/rtl/common/sync_2ff.sv $(3) $(POWER_WAIT_BENCH) > $(1)/files.f
	status=0; \
	$(call SIMULATE_BENCH,$(1)/files.f,$(1),power_wait_tb) > $(1)/run.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
	grep -E '^(PASS|FAIL|FIGURE)' $(1)/run.log || true
endef

# Exit 0 and the verdict line, nothing less
power_wait_passed = test -s $(1)/status && test "$$(cat $(1)/status)" -eq 0 && grep -q '^PASS all [0-9]* checks$$' $(1)/run.log

# ----------------------------------------------------------------------------
# Check of each release
# ----------------------------------------------------------------------------

# Target, release folder, its source folder
define power_wait_rules

$(1): override THREADS = $$(POWER_WAIT_THREADS)

$(1): $(3)/patched.md5 $$(POWER_WAIT_INPUTS)
	$$(call power_wait_run,$$(POWER_WAIT_DIR)/$(notdir $(2)),$(3),$(3)/rtl/top/power_sequencer.sv)
	$$(call power_wait_passed,$$(POWER_WAIT_DIR)/$(notdir $(2)))

.PHONY: $(1)

endef

$(eval $(call power_wait_rules,power-wait-check,$(LP_DIR),$(LP_SRC)))
$(eval $(call power_wait_rules,l64-power-wait-check,$(L64_DIR),$(L64_SRC)))

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------

# The settle count's condition stuck at 1, on a copy of release 2.1's
# sequencer. The check must reach its verdict and fail, with at least one
# failure on the latency and none but latency or stale ones
POWER_WAIT_MUTANT     := lp_settle_wait
POWER_WAIT_MUTANT_DIR := $(POWER_WAIT_DIR)/mutants/$(POWER_WAIT_MUTANT)

power-wait-check-mutant: override THREADS = $(POWER_WAIT_THREADS)

power-wait-check-mutant: tests/mutants/$(POWER_WAIT_MUTANT).patch $(LP_SRC)/patched.md5 $(POWER_WAIT_INPUTS)
	rm -rf $(POWER_WAIT_MUTANT_DIR)
	mkdir -p $(POWER_WAIT_MUTANT_DIR)/src/rtl/top
	cp $(LP_SRC)/rtl/top/power_sequencer.sv $(POWER_WAIT_MUTANT_DIR)/src/rtl/top/
	patch -p1 -d $(POWER_WAIT_MUTANT_DIR)/src --batch --forward --no-backup-if-mismatch < $<
	$(call power_wait_run,$(POWER_WAIT_MUTANT_DIR),$(LP_SRC),$(POWER_WAIT_MUTANT_DIR)/src/rtl/top/power_sequencer.sv)
	if $(call power_wait_passed,$(POWER_WAIT_MUTANT_DIR)); then \
	  echo "power wait check passed mutant $(POWER_WAIT_MUTANT)"; exit 1; \
	fi
	if ! grep -qE '^FAIL [0-9]+ failures in [0-9]+ checks$$' $(POWER_WAIT_MUTANT_DIR)/run.log; then \
	  echo "power wait check stopped before its verdict on mutant $(POWER_WAIT_MUTANT)"; exit 1; \
	fi
	test "$$(cat $(POWER_WAIT_MUTANT_DIR)/status)" -ne 0
	if grep -E '^(FAIL|ERROR) ' $(POWER_WAIT_MUTANT_DIR)/run.log \
	     | grep -vE '^FAIL ([0-9]+ failures in [0-9]+ checks$$|(latency|stale), )'; then \
	  echo "power wait check failed mutant $(POWER_WAIT_MUTANT) for another reason"; exit 1; \
	fi
	grep -q '^FAIL latency, ' $(POWER_WAIT_MUTANT_DIR)/run.log
	@echo "power wait check failed mutant $(POWER_WAIT_MUTANT) on the latency, as it must"

.PHONY: power-wait-check-mutant
