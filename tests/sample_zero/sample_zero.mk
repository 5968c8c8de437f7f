# ============================================================================
# sample_zero.mk
# Bench on sources with sample 0 moved one edge
# ============================================================================

# The stream run of release 2.0's bench on a copy of its sources with one
# case of tests/cases/sample_zero_bad applied. The run must reach its verdict
# and fail on the sample 0 check, with the direction of the case's move
SAMPLE_ZERO_DIR     := $(BUILD)/sample_zero
SAMPLE_ZERO_CASES   := late early
SAMPLE_ZERO_RUN     := stream
SAMPLE_ZERO_THREADS ?= 4
SAMPLE_ZERO_INPUTS   = $(LP_SRC)/patched.md5 $(LP_DIR)/designs/design.json tests/sample_zero/sample_zero.mk

sample_zero_patch     = tests/cases/sample_zero_bad/sample_zero_$(1).patch
sample_zero_direction = $(if $(filter late,$(1)),later,earlier)
SAMPLE_ZERO_ERROR    := sample 0 not taken on the second sample_clk edge after the enable; the first packet puts it 1 edge

sample-zero-selftest $(addprefix sample-zero-selftest-,$(SAMPLE_ZERO_CASES)): override THREADS = $(SAMPLE_ZERO_THREADS)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A compile error or a crash leaves no run line and no verdict, so it is no
# catch
define sample_zero_rules

sample-zero-selftest-$(1): $(call sample_zero_patch,$(1)) $$(SAMPLE_ZERO_INPUTS)
	rm -rf $(SAMPLE_ZERO_DIR)/$(1)
	mkdir -p $(SAMPLE_ZERO_DIR)/$(1)
	cp -r $(LP_SRC) $(SAMPLE_ZERO_DIR)/$(1)/src
	patch -p1 -d $(SAMPLE_ZERO_DIR)/$(1)/src --batch --forward --no-backup-if-mismatch < $(call sample_zero_patch,$(1))
	{ printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS); \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    $(LP_DIR)/designs/design.json | sed 's|^$(LP_SRC)/|$(SAMPLE_ZERO_DIR)/$(1)/src/|'; } > $(SAMPLE_ZERO_DIR)/$(1)/files.f
	status=0; \
	$$(call SIMULATE,$(SAMPLE_ZERO_DIR)/$(1)/files.f,$(SAMPLE_ZERO_DIR)/$(1),velour_corr_tb) +test=$(SAMPLE_ZERO_RUN) \
	  > $(SAMPLE_ZERO_DIR)/$(1)/run.log 2>&1 || status=$$$$?; \
	echo $$$$status > $(SAMPLE_ZERO_DIR)/$(1)/status
	grep -E '^(ERROR at|run |BENCH )' $(SAMPLE_ZERO_DIR)/$(1)/run.log || true
	if ! grep -q '^run $(SAMPLE_ZERO_RUN): .* failures$$$$' $(SAMPLE_ZERO_DIR)/$(1)/run.log; then \
	  echo "bench stopped before its verdict with sample 0 one edge $(call sample_zero_direction,$(1))"; exit 1; \
	fi
	if grep -q '^BENCH PASS$$$$' $(SAMPLE_ZERO_DIR)/$(1)/run.log || ! grep -q '^BENCH FAIL$$$$' $(SAMPLE_ZERO_DIR)/$(1)/run.log; then \
	  echo "bench passed sample 0 one edge $(call sample_zero_direction,$(1))"; exit 1; \
	fi
	test "$$$$(cat $(SAMPLE_ZERO_DIR)/$(1)/status)" -ne 0
	grep -q '$(SAMPLE_ZERO_ERROR) $(call sample_zero_direction,$(1))$$$$' $(SAMPLE_ZERO_DIR)/$(1)/run.log
	@echo "bench failed sample 0 one edge $(call sample_zero_direction,$(1)), as it must"

.PHONY: sample-zero-selftest-$(1)

endef

$(foreach case,$(SAMPLE_ZERO_CASES),$(eval $(call sample_zero_rules,$(case))))

sample-zero-selftest: $(addprefix sample-zero-selftest-,$(SAMPLE_ZERO_CASES))

.PHONY: sample-zero-selftest
