# ============================================================================
# status_reset.mk
# Status counters after each reset, by simulation
# ============================================================================

# The block on a release's sources with the bench's APB requester and
# regulator. The status counters are read over APB after each reset and
# before the next start, in functional and in test mode, and held to the
# values of the interface
STATUS_RESET_DIR     := $(CHECKS_DIR)/status_reset
STATUS_RESET_BENCH   := tests/status_reset/status_reset_tb.sv
STATUS_RESET_HELPERS := velour_model_pkg.sv velour_tb_pkg.sv apb_master.sv power_regulator.sv
STATUS_RESET_THREADS ?= 2
STATUS_RESET_INPUTS   = $(STATUS_RESET_BENCH) tests/status_reset/status_reset.mk

# File list and run: folder, design description, its source folder, the
# source folder to simulate. The exit status is kept beside the log
define status_reset_run
	rm -f $(1)/run.log $(1)/status
	mkdir -p $(1)
	{ printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS); \
	  python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(d["files"] + [f for f in d["bench"]["files"] if os.path.basename(f) in sys.argv[2:]]))' \
	    $(2) $(STATUS_RESET_HELPERS) | sed 's|^$(3)/|$(4)/|'; \
	  echo $(STATUS_RESET_BENCH); } > $(1)/files.f
	status=0; \
	$(call SIMULATE_BENCH,$(1)/files.f,$(1),status_reset_tb) > $(1)/run.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
	grep -E '^(PASS|FAIL|ERROR|FIGURE|before)' $(1)/run.log || true
endef

# Exit 0 and the verdict line, nothing less
status_reset_passed = test -s $(1)/status && test "$$(cat $(1)/status)" -eq 0 && grep -q '^PASS all [0-9]* readings$$' $(1)/run.log

# ----------------------------------------------------------------------------
# Check of each release
# ----------------------------------------------------------------------------

# Target, release folder, its source folder
define status_reset_rules

$(1): override THREADS = $$(STATUS_RESET_THREADS)

$(1): $(3)/patched.md5 $(2)/designs/design.json $$(STATUS_RESET_INPUTS)
	$$(call status_reset_run,$$(STATUS_RESET_DIR)/$(notdir $(2)),$(2)/designs/design.json,$(3),$(3))
	$$(call status_reset_passed,$$(STATUS_RESET_DIR)/$(notdir $(2)))

.PHONY: $(1)

endef

$(eval $(call status_reset_rules,status-reset-check,$(LP_DIR),$(LP_SRC)))
$(eval $(call status_reset_rules,l64-status-reset-check,$(L64_DIR),$(L64_SRC)))

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

# The sequencer's sts_batches without its reset, on release 2.0's sources.
# The check must fail, on BATCHES alone
status-reset-check-selftest: status-reset-check-mutant-lp_sts_batches_no_reset

.PHONY: status-reset-check-selftest
