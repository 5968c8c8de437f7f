# ============================================================================
# lp.mk
# Release 2.0: power recovery of both levels as a new implementation
# ============================================================================

# Release 2.0 is release 1.2's sources with the clock-gating patch on top.
# The released sources and patches stay as they are, so that make rebuilds
# every earlier release exactly
LP_DIR     := $(BUILD)/lp
LP_SRC     := $(LP_DIR)/src
LP_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/04_*.patch)) \
              $(sort $(wildcard eco/06_*.patch eco/07_*.patch eco/08_*.patch eco/09_*.patch eco/10_*.patch \
                                eco/11_*.patch eco/12_*.patch))

# The same bench runs as release 1.2
$(eval $(call eco_source_rules,LP,$(LP_DIR),$(LP_PATCHES),$(METAL_RUNS)))

LP_RTL_corr_sw     := $(call eco_sources,$(RTL_corr_sw),LP,$(LP_SRC))
LP_RTL_velour_corr := $(call eco_sources,$(RTL_velour_corr),LP,$(LP_SRC))

lp-src: $(LP_SRC)/patched.md5

lp-sources: lp-src $(LP_DIR)/designs/corr_sw.json $(LP_DIR)/designs/design.json

.PHONY: lp-src lp-sources

# ----------------------------------------------------------------------------
# New implementation of both levels
# ----------------------------------------------------------------------------

# The flow of release 1.0 runs again on the new sources, in a build folder
# of its own, with the settings of flow/lp.tcl on top of each level's. The
# constraints are release 1.2's, which the patch leaves as they are
LP_VARS := BUILD=$(LP_DIR) RTL_corr_sw="$(LP_RTL_corr_sw)" RTL_velour_corr="$(LP_RTL_velour_corr)" RELEASE_SETTINGS=flow/lp.tcl

lp-synth: lp-sources
	$(MAKE) $(LP_VARS) synth

lp-place-corr_sw: lp-sources
	$(MAKE) $(LP_VARS) place-corr_sw

lp-grt-corr_sw: lp-sources
	$(MAKE) $(LP_VARS) grt-corr_sw

lp-final: lp-sources
	$(MAKE) $(LP_VARS) final

# Any stage or check of the flow on release 2.0, e.g. make lp-run TARGET=cts-corr_sw
lp-run: lp-sources
	$(MAKE) $(LP_VARS) $(TARGET)

.PHONY: lp-synth lp-place-corr_sw lp-grt-corr_sw lp-final lp-run

# ----------------------------------------------------------------------------
# Own checks and hand-off views of release 2.0
# ----------------------------------------------------------------------------

# The checks of the earlier releases on release 2.0's final files. Its
# spares were placed with the rest of its layout, so the spare check's start
# is the final layout itself. The power cycle takes the release's own bench
# components, whose scoreboard holds sample 0 to its edge
LP_CHECK_VARS := SCAN_STAGE=final RESET_RTL="$(LP_RTL_velour_corr)" POWER_SRC=$(LP_SRC)/ \
                 SPARES_PARTITION_DIR=$(LP_DIR)/corr_sw SPARES_TOP_DIR=$(LP_DIR)/velour_corr \
                 SPARES_START_corr_sw=$(LP_DIR)/corr_sw/final/corr_sw.def \
                 SPARES_START_velour_corr=$(LP_DIR)/velour_corr/final/velour_corr.def \
                 SPARES_EXCEPT_corr_sw= SPARES_EXCEPT_velour_corr= \
                 SPARES_RESIZED_corr_sw= SPARES_RESIZED_velour_corr=
LP_OWN_CHECKS := scan-shift power-cycle clock-tree-flat clock-tree-flat-selftest flat-timing-final antenna-strict \
                 views check-views check-views-selftest check-spares reset-xcheck reset-sources reset-sources-selftest \
                 power-cycle-sample-zero-selftest

lp-own-checks: lp-final
	$(MAKE) -k $(LP_VARS) $(LP_CHECK_VARS) $(LP_OWN_CHECKS)

.PHONY: lp-own-checks

# ----------------------------------------------------------------------------
# Sign-off of release 2.0 and the power of both windows
# ----------------------------------------------------------------------------

# Whole runs of both levels in the rounds window, then the dump window's
# power, drop and goals. Release 1.2's dump window is measured beside it
# Source points from release 2.1's own grid, on release 1.0's outline
lp-power-sources: lp-sources
	$(MAKE) $(LP_VARS) power-sources

signoff-lp-levels:
	signoff run signoff/corr_sw_lp.toml --out $(BUILD)/signoff/corr_sw_lp -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/velour_corr_lp.toml --out $(BUILD)/signoff/velour_corr_lp -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-lp-dump:
	signoff run signoff/corr_sw_lp_dump.toml -D window=dump --only power,ir,goals \
	  --out $(BUILD)/signoff/corr_sw_lp_dump -j $(SIGNOFF_JOBS)
	signoff run signoff/velour_corr_lp_dump.toml -D window=dump --only power,ir,goals,bench,placement \
	  --out $(BUILD)/signoff/velour_corr_lp_dump -j $(SIGNOFF_JOBS)

signoff-metal-dump:
	signoff run signoff/corr_sw_metal.toml -D window=dump --only power,ir \
	  --out $(BUILD)/signoff/corr_sw_metal_dump -j $(SIGNOFF_JOBS)
	signoff run signoff/velour_corr_metal.toml -D window=dump --only power,ir \
	  --out $(BUILD)/signoff/velour_corr_metal_dump -j $(SIGNOFF_JOBS)

# Release 2.1's breakdown, once every run of both windows is in
lp-power-breakdown:
	$(MAKE) power-breakdown BREAKDOWN_PARTITION=$(BUILD)/signoff/corr_sw_lp BREAKDOWN_PARTITION_DUMP=$(BUILD)/signoff/corr_sw_lp_dump \
	  BREAKDOWN_TOP=$(BUILD)/signoff/velour_corr_lp BREAKDOWN_TOP_DUMP=$(BUILD)/signoff/velour_corr_lp_dump \
	  BREAKDOWN_OUT=$(BUILD)/power/breakdown_lp.rst

.PHONY: lp-power-sources signoff-lp-levels signoff-lp-dump signoff-metal-dump lp-power-breakdown

# ----------------------------------------------------------------------------
# Abstracts against the released ones
# ----------------------------------------------------------------------------

# Pins, supply taps and outline of both abstracts must equal those of the
# released abstracts, so that the chip's floorplan does not change. Antenna
# values and obstructions may differ. The released shapes are committed in
# flow/abstracts, written by lp-abstract-reference from release 2.0's
# abstracts, which equal release 1.2's (run r15)
ABSTRACT_REFERENCE := flow/abstracts
LP_ABSTRACTS := corr_sw:$(LP_DIR)/corr_sw/views/corr_sw.lef:$(ABSTRACT_REFERENCE)/corr_sw.shapes \
                velour_corr:$(LP_DIR)/views/velour_corr.lef:$(ABSTRACT_REFERENCE)/velour_corr.shapes
lef_shapes    = grep -v -e '^ *ANTENNA' -e '^\#' $(1) | sed '/^  OBS/,$$d'
shapes_body   = grep -v '^\#' $(1)

lp-abstract-check:
	@status=0; for entry in $(LP_ABSTRACTS); do \
	  IFS=: read -r level new old <<< "$$entry"; \
	  if [ ! -s "$$new" ] || [ ! -s "$$old" ]; then \
	    echo "FAIL abstract $$level: $$new or $$old missing"; status=1; \
	  elif cmp -s <($(call lef_shapes,$$new)) <($(call shapes_body,$$old)); then \
	    echo "PASS abstract $$level: outline, pins and supply taps equal the released abstract's"; \
	  else \
	    echo "FAIL abstract $$level: outline, pins or taps differ from the released abstract's"; \
	    diff <($(call shapes_body,$$old)) <($(call lef_shapes,$$new)) | head -10; status=1; \
	  fi; \
	done; exit $$status

# The comparison must fail on an abstract with one pin moved
lp-abstract-check-selftest:
	@mkdir -p $(LP_DIR)/selftest
	sed '0,/^        RECT /s/^        RECT  *\([0-9.]*\) /        RECT  1.00 /' $(LP_DIR)/corr_sw/views/corr_sw.lef \
	  > $(LP_DIR)/selftest/corr_sw_moved.lef
	if $(MAKE) --no-print-directory lp-abstract-check \
	     LP_ABSTRACTS=corr_sw:$(LP_DIR)/selftest/corr_sw_moved.lef:$(ABSTRACT_REFERENCE)/corr_sw.shapes; then \
	  echo "abstract check passed a moved pin"; exit 1; \
	fi
	@echo "abstract check failed the moved pin, as it must"

# Writes the committed shapes from a pair of released abstracts, e.g.
# make lp-abstract-reference REFERENCE_PARTITION_LEF=... REFERENCE_TOP_LEF=... REFERENCE_NOTE="..."
lp-abstract-reference:
	@test -s "$(REFERENCE_PARTITION_LEF)" && test -s "$(REFERENCE_TOP_LEF)" && test -n "$(REFERENCE_NOTE)"
	mkdir -p $(ABSTRACT_REFERENCE)
	for entry in corr_sw:$(REFERENCE_PARTITION_LEF) velour_corr:$(REFERENCE_TOP_LEF); do \
	  IFS=: read -r level lef <<< "$$entry"; \
	  { echo "# Generated by make lp-abstract-reference: outline, pins and supply taps of $$level's abstract"; \
	    echo "# $(REFERENCE_NOTE)"; \
	    $(call lef_shapes,$$lef); } > $(ABSTRACT_REFERENCE)/$$level.shapes; \
	done

.PHONY: lp-abstract-check lp-abstract-check-selftest lp-abstract-reference

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Each level's routed layout with its clock gates in magenta and its spare
# cells in green
LP_IMAGE_GATES       := *_gate.u_cell
lp_image_lefs         = $(if $(filter corr_sw,$(1)),$(LEFS_corr_sw),$(TECH_LEFS) $(SRAM_LEFS) $(2)/corr_sw/views/corr_sw.lef)
lp_image_stage        = LEF_FILES="$(call lp_image_lefs,$(1),$(2))" DEF_FILE=$(2)/$(1)/final/$(1).def \
                        HIGHLIGHT="$(LP_IMAGE_GATES)" HIGHLIGHT_SECOND="spare_*"

# Arguments: level, build folder of the release
define lp_image_rule
$(2)/$(1)/final/lp_gates.png: $(2)/$(1)/final/$(1).odb scripts/layout_image.tcl
	$$(call lp_image_stage,$(1),$(2)) IMAGE_FILE=$$@ $$(OPENROAD_IMAGE) scripts/layout_image.tcl 2>&1 | tee $$(@D)/lp_image.log
endef
$(foreach level,corr_sw velour_corr,$(eval $(call lp_image_rule,$(level),$(LP_DIR))))

lp-images: $(LP_DIR)/corr_sw/final/lp_gates.png $(LP_DIR)/velour_corr/final/lp_gates.png

.PHONY: lp-images
