# ============================================================================
# lp.mk
# Release 2.0: power recovery of both levels as a new implementation
# ============================================================================

# Release 2.0 is release 1.2's sources with the clock-gating patch on top.
# The released sources and patches stay as they are, so that make rebuilds
# every earlier release exactly
LP_DIR     := $(BUILD)/lp
LP_SRC     := $(LP_DIR)/src
LP_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/04_*.patch))

# The same bench runs as release 1.2
$(eval $(call eco_source_rules,LP,$(LP_DIR),$(LP_PATCHES),$(METAL_RUNS)))

LP_RTL_corr_sw     := $(call eco_sources,$(RTL_corr_sw),LP,$(LP_SRC))
LP_RTL_velour_corr := $(call eco_sources,$(RTL_velour_corr),LP,$(LP_SRC))

lp-src: $(LP_SRC)/patched.md5

lp-sources: lp-src $(LP_DIR)/designs/corr_sw.json $(LP_DIR)/designs/design.json

.PHONY: lp-src lp-sources
