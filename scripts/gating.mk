# ============================================================================
# gating.mk
# Clock-gate edge shares of release 2.0 by simulation
# ============================================================================

# The workload run of release 2.0's sources with an edge monitor bound to
# every clock gate. Each gate's share of its source clock's edges in the
# rounds and dump windows is held to the clock-gating table of the
# specification. GATING_SPEC points the check at another copy of the table,
# and the source, design and section variables at another release
GATING_SRC      ?= $(LP_SRC)
GATING_DESIGN   ?= $(LP_DIR)/designs/design.json
GATING_DIR      ?= $(BUILD)/gating
GATING_SECTION  ?= 14.4
GATING_MONITOR  := tests/gating/gate_monitor.sv
GATING_SPEC     ?= doc/specification.rst
GATING_THREADS  ?= 4
GATING_INPUTS   := $(GATING_SRC)/patched.md5 $(GATING_DESIGN) $(GATING_MONITOR) \
                   scripts/gating_check.py scripts/gating.mk $(GATING_SPEC)

gating-check gating-check-selftest: override THREADS = $(GATING_THREADS)

# File list, run and check: folder, source folder. The simulation's exit
# status goes to the check, which fails on anything but 0 and BENCH PASS
define gating_run
	rm -f $(1)/run.log $(1)/check.log
	mkdir -p $(1)
	{ printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS); \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    $(GATING_DESIGN) | sed 's|^$(GATING_SRC)/|$(2)/|'; \
	  echo $(GATING_MONITOR); } > $(1)/files.f
	status=0; \
	$(call SIMULATE,$(1)/files.f,$(1),velour_corr_tb) +test=workload > $(1)/run.log 2>&1 || status=$$?; \
	python3 scripts/gating_check.py $(1)/run.log $(GATING_SPEC) --section $(GATING_SECTION) --exit-status $$status \
	  --report $(1)/shares.txt > $(1)/check.log || true
endef

gating_passed = grep -q '^PASS gating$$' $(1)/check.log

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

gating-check: $(GATING_INPUTS)
	$(call gating_run,$(GATING_DIR)/check,$(GATING_SRC))
	cat $(GATING_DIR)/check/check.log
	$(call gating_passed,$(GATING_DIR)/check)

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

# Lane group 3's shadow gate held open on a copy of the sources. The bench
# still passes, so the check must fail on that gate's shares
GATING_SELFTEST := $(GATING_DIR)/selftest
GATING_CASE     := tests/cases/gating_bad/lane_shadow_gate_open.patch
GATING_BAD_GATE := u_sw\.u_lane_array\.g_gate\[3\]\.u_shadow_gate

gating-check-selftest: $(GATING_INPUTS) $(GATING_CASE)
	rm -rf $(GATING_SELFTEST)/src
	mkdir -p $(GATING_SELFTEST)
	cp -r $(GATING_SRC) $(GATING_SELFTEST)/src
	patch -p1 -d $(GATING_SELFTEST)/src --batch --forward --no-backup-if-mismatch < $(GATING_CASE)
	$(call gating_run,$(GATING_SELFTEST),$(GATING_SELFTEST)/src)
	grep -E '^(PASS|FAIL)' $(GATING_SELFTEST)/check.log
	if $(call gating_passed,$(GATING_SELFTEST)); then \
	  echo "gating check passed a shadow gate held open"; exit 1; \
	fi
	grep -q '^BENCH PASS' $(GATING_SELFTEST)/run.log
	grep -qE '^FAIL .* $(GATING_BAD_GATE) (rounds|dump) [0-9.]+% .* above' $(GATING_SELFTEST)/check.log
	@echo "gating check failed the shadow gate held open, as it must"

.PHONY: gating-check gating-check-selftest
