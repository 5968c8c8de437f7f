# ============================================================================
# probes.mk
# Known misses of the RTL, kept outside sign-off
# ============================================================================

PROBES_DIR := $(BUILD)/checks/probes

# Kit models, then the RTL and bench files of a design description
probe_files = { printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS); \
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' $(1); }

# ----------------------------------------------------------------------------
# Stale sample enable
# ----------------------------------------------------------------------------

# A stop and the next start's strobe that both fall while sample_clk is
# stopped leave the sample side's enable high, so no first sample is marked
# and the start correlates nothing. Releases 1.0 and 1.1 both have this miss.
# The run passes while the testbench still reports it and a restart by
# software recovers, and fails once the miss is gone, so that a fix retires it.
STALE_DIR := $(PROBES_DIR)/stale_enable

# Run and verdict: release, design description
define stale_rules

stale-enable-$(1): $(2) scripts/probes.mk
	mkdir -p $(STALE_DIR)/$(1)
	$$(call probe_files,$(2)) > $(STALE_DIR)/$(1)/files.f
	$$(call SIMULATE,$(STALE_DIR)/$(1)/files.f,$(STALE_DIR)/$(1),velour_corr_tb) +test=stale_enable \
	  > $(STALE_DIR)/$(1)/run.log 2>&1 || true
	grep -E '^(PASS|FAIL|FIGURE)' $(STALE_DIR)/$(1)/run.log || true
	@log=$(STALE_DIR)/$(1)/run.log; \
	if grep -q '^PASS stale enable:' $$$$log; then \
	  echo "stale enable: release $(1) correlates after the start, the known miss is gone"; exit 1; \
	fi; \
	if ! grep -q '^FAIL stale enable:' $$$$log || ! grep -q '^PASS stale enable restart:' $$$$log || \
	   ! grep -q '^run stale_enable: .* 1 failures$$$$' $$$$log; then \
	  echo "stale enable: the run of release $(1) did not end as the known miss, see $$$$log"; exit 1; \
	fi; \
	echo "KNOWN MISS stale enable, release $(1): $$$$(sed -n 's/^FAIL stale enable: //p' $$$$log)"

.PHONY: stale-enable-$(1)

endef

$(eval $(call stale_rules,1.0,design.json))
$(eval $(call stale_rules,1.1,$(BUILD)/eco/designs/design.json))

stale-enable: stale-enable-1.0 stale-enable-1.1

.PHONY: stale-enable

# ----------------------------------------------------------------------------
# Release 1.2's stale_enable run on release 1.1
# ----------------------------------------------------------------------------

# The run of release 1.2's bench on release 1.1's patched RTL must fail, at
# least in the case of sample_clk back after the strobe, which is the known
# miss above. On release 1.2 the run is a sign-off run and passes there
STALE_ON_OLD := $(PROBES_DIR)/stale_enable_1.2_on_1.1

stale-enable-on-1.1: $(BUILD)/eco/designs/design.json $(METAL_DIR)/designs/design.json scripts/probes.mk
	mkdir -p $(STALE_ON_OLD)
	{ printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS); \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + json.load(open(sys.argv[2]))["bench"]["files"]))' \
	    $(BUILD)/eco/designs/design.json $(METAL_DIR)/designs/design.json; } > $(STALE_ON_OLD)/files.f
	$(call SIMULATE,$(STALE_ON_OLD)/files.f,$(STALE_ON_OLD),velour_corr_tb) +test=stale_enable \
	  > $(STALE_ON_OLD)/run.log 2>&1 || true
	grep -E '^(PASS|FAIL) stale enable' $(STALE_ON_OLD)/run.log || true
	@log=$(STALE_ON_OLD)/run.log; \
	if ! grep -q '^FAIL stale enable a ' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "stale enable: release 1.2's run did not fail on release 1.1, see $$log"; exit 1; \
	fi; \
	echo "stale enable: release 1.2's run fails on release 1.1 in $$(grep -c '^FAIL stale enable' $$log) cases, as it must"

.PHONY: stale-enable-on-1.1
