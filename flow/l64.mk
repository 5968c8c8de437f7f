# ============================================================================
# l64.mk
# Release 3.0: the 64-lag derivative of release 2.0, on an outline of its own
# ============================================================================

# Release 3.0 is release 2.0's sources with a fifth patch that sets
# LAGS = 64. The released sources and patches stay as they are, so that
# make rebuilds every earlier release exactly
L64_DIR     := $(BUILD)/l64
L64_SRC     := $(L64_DIR)/src
L64_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/05_*.patch))

# The same bench runs as release 2.0
$(eval $(call eco_source_rules,L64,$(L64_DIR),$(L64_PATCHES),$(METAL_RUNS)))

L64_RTL_corr_sw     := $(call eco_sources,$(RTL_corr_sw),L64,$(L64_SRC))
L64_RTL_velour_corr := $(call eco_sources,$(RTL_velour_corr),L64,$(L64_SRC))

l64-src: $(L64_SRC)/patched.md5

l64-sources: l64-src $(L64_DIR)/designs/corr_sw.json $(L64_DIR)/designs/design.json

.PHONY: l64-src l64-sources

# ----------------------------------------------------------------------------
# Implementation of both levels
# ----------------------------------------------------------------------------

# The project's flow on the derivative's sources, in a build folder of its
# own, with the settings of flow/l64.tcl on top of each level's
L64_VARS := BUILD=$(L64_DIR) RTL_corr_sw="$(L64_RTL_corr_sw)" RTL_velour_corr="$(L64_RTL_velour_corr)" RELEASE_SETTINGS=flow/l64.tcl RELEASE_INPUTS=flow/lp.tcl

l64-synth: l64-sources
	$(MAKE) $(L64_VARS) synth

l64-final: l64-sources
	$(MAKE) $(L64_VARS) final

# Any stage or check of the flow on release 3.0, e.g. make l64-run TARGET=cts-corr_sw
l64-run: l64-sources
	$(MAKE) $(L64_VARS) $(TARGET)

.PHONY: l64-synth l64-final l64-run

# ----------------------------------------------------------------------------
# Own checks and hand-off views of release 3.0
# ----------------------------------------------------------------------------

# The checks of release 2.0 on release 3.0's final files, with the power
# cycle's model and bench at 64 lags. The floorplan check runs on the
# placed partition and on both final layouts
L64_CHECK_VARS := SCAN_STAGE=final RESET_RTL="$(L64_RTL_velour_corr)" POWER_SRC=$(L64_SRC)/ \
                  HANDOFF_SOURCES=signoff/velour_corr_l64.sources.toml \
                  SPARES_PARTITION_DIR=$(L64_DIR)/corr_sw SPARES_TOP_DIR=$(L64_DIR)/velour_corr \
                  SPARES_START_corr_sw=$(L64_DIR)/corr_sw/final/corr_sw.def \
                  SPARES_START_velour_corr=$(L64_DIR)/velour_corr/final/velour_corr.def \
                  SPARES_EXCEPT_corr_sw= SPARES_EXCEPT_velour_corr= \
                  SPARES_RESIZED_corr_sw= SPARES_RESIZED_velour_corr=
L64_OWN_CHECKS := scan-shift power-cycle clock-tree-flat flat-timing-final antenna-strict views check-views \
                  check-spares reset-xcheck reset-sources reset-sources-selftest check-floorplan-corr_sw \
                  power-cycle-sample-zero-selftest

l64-own-checks: l64-final
	$(MAKE) -k $(L64_VARS) $(L64_CHECK_VARS) $(L64_OWN_CHECKS)

.PHONY: l64-own-checks

# ----------------------------------------------------------------------------
# Sign-off of release 3.0
# ----------------------------------------------------------------------------

# Supply source points from the derivative's top grid
l64-power-sources: l64-sources
	$(MAKE) $(L64_VARS) power-sources SOURCES_TOP=signoff/velour_corr_l64.sources.toml \
	  SOURCES_PARTITION=signoff/corr_sw_l64.sources.toml

# Whole runs of both levels in the rounds window, then the dump window's
# power and drop
signoff-l64-levels:
	signoff run signoff/corr_sw_l64.toml --out $(BUILD)/signoff/corr_sw_l64 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/velour_corr_l64.toml --out $(BUILD)/signoff/velour_corr_l64 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-l64-dump:
	signoff run signoff/corr_sw_l64_dump.toml -D window=dump --only power,ir \
	  --out $(BUILD)/signoff/corr_sw_l64_dump -j $(SIGNOFF_JOBS)
	signoff run signoff/velour_corr_l64_dump.toml -D window=dump --only power,ir,bench \
	  --out $(BUILD)/signoff/velour_corr_l64_dump -j $(SIGNOFF_JOBS)

# Release 3.0's power by group and unit in both windows, beside release
# 2.0's breakdown
l64-power-breakdown:
	$(MAKE) power-breakdown BREAKDOWN_PARTITION=$(BUILD)/signoff/corr_sw_l64 BREAKDOWN_PARTITION_DUMP=$(BUILD)/signoff/corr_sw_l64_dump \
	  BREAKDOWN_TOP=$(BUILD)/signoff/velour_corr_l64 BREAKDOWN_TOP_DUMP=$(BUILD)/signoff/velour_corr_l64_dump \
	  BREAKDOWN_OUT=$(BUILD)/power/breakdown_l64.rst

.PHONY: l64-power-sources signoff-l64-levels signoff-l64-dump l64-power-breakdown

# Release 2.0's gating check and its selftest on the derivative's sources,
# held to the specification's table at 64 lags
L64_GATING_VARS := GATING_SRC=$(L64_SRC) GATING_DESIGN=$(L64_DIR)/designs/design.json \
                   GATING_DIR=$(L64_DIR)/gating GATING_SECTION=15.8

l64-gating-check: l64-sources
	$(MAKE) $(L64_GATING_VARS) gating-check

l64-gating-check-selftest: l64-sources
	$(MAKE) $(L64_GATING_VARS) gating-check-selftest

.PHONY: l64-gating-check l64-gating-check-selftest

# Every own check of release 3.0
l64-checks:
	$(MAKE) -k l64-own-checks l64-gating-check l64-gating-check-selftest l64-status-reset-check l64-mutants l64-power-wait-check

.PHONY: l64-checks

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Each level's routed layout with its clock gates and spare cells, drawn as
# release 2.0's
$(foreach level,corr_sw velour_corr,$(eval $(call lp_image_rule,$(level),$(L64_DIR))))

l64-images: $(L64_DIR)/corr_sw/final/lp_gates.png $(L64_DIR)/velour_corr/final/lp_gates.png

.PHONY: l64-images

# ----------------------------------------------------------------------------
# Surviving mutants of release 3.0's draw
# ----------------------------------------------------------------------------

# Release 3.0's draw left the survivors of release 2.0's draw on the same
# lines: two in the partition's, five in the top's. Each is settled as in
# release 2.0, on the derivative's sources. Proofs: level, mutant, black
# boxes, scope
define l64_mutant_rule

l64-prove-mutant-$(2)-$(4): tests/mutants/$(2).patch $$(L64_RTL_$(1)) tools/synth.tcl
	THREADS=$$(THREADS) MUTANT_PATCH_ROOT=$$(L64_SRC) MUTANT_JOB_KEYS="$$(MUTANT_KEYS_$(4))" $$(EQUIVALENCE_MUTANT) \
	  $(1) $$< $(L64_DIR)/mutants/$(2)-$(4) "$$(L64_RTL_$(1))" "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" \
	  "$$(TECH_LEFS)" $$(SDC_$(1)) "$(3)"

.PHONY: l64-prove-mutant-$(2)-$(4)

endef

L64_MUTANTS_functional_corr_sw         := lp_start_epoch_hold lp_cs_rdata_tag
L64_MUTANTS_functionalhold_velour_corr := lp_isolation_cfg_req_no_reset

$(foreach m,$(L64_MUTANTS_functional_corr_sw),$(eval $(call l64_mutant_rule,corr_sw,$(m),,functional)))
$(foreach m,$(L64_MUTANTS_functionalhold_velour_corr),$(eval $(call l64_mutant_rule,velour_corr,$(m),$(BLACKBOX_velour_corr),functionalhold)))

L64_PROOFS := $(addprefix l64-prove-mutant-,$(addsuffix -functional,$(L64_MUTANTS_functional_corr_sw)) \
              $(addsuffix -functionalhold,$(L64_MUTANTS_functionalhold_velour_corr)))

# Gates held open: the gating check at 64 lags must fail on each
l64-gating-check-mutants: l64-sources
	$(MAKE) $(L64_GATING_VARS) gating-check-mutants

# sts_batches without its reset: the status reset check must fail on BATCHES
l64-status-reset-check-mutants: l64-sources
	$(MAKE) STATUS_MUTANT_DIR=$(L64_DIR) STATUS_MUTANT_SRC=$(L64_SRC) \
	  STATUS_MUTANT_OUT=$(STATUS_RESET_DIR)/l64_mutants status-reset-check-mutants

# The incoherent buffer's read enable held high: no port event of the nine
# runs may change, as in release 2.0. The port check's folders are defined
# after this file, so the reference folder is expanded when used
L64_PORTS_REFERENCE  = $(PORTS_DIR)/l64_reference

l64-mutant-ports-%: tests/mutants/%.patch $(L64_SRC)/patched.md5 $(L64_DIR)/designs/design.json scripts/port_events.py FORCE
	mkdir -p $(PORTS_DIR)
	$(call port_events,$<,l64_$*,$(L64_DIR),$(L64_PORTS_REFERENCE)) 2>&1 | tee $(PORTS_DIR)/l64_$*.log

l64-mutants: $(L64_PROOFS) l64-gating-check-mutants l64-status-reset-check-mutants l64-mutant-ports-lp_incoherent_buffer_ren

.PHONY: l64-gating-check-mutants l64-status-reset-check-mutants l64-mutants
