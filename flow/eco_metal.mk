# ============================================================================
# eco_metal.mk
# Metal-only ECO of release 1.1 from its spare cells
# ============================================================================

METAL_DIR     := $(BUILD)/eco2
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) eco/03_enable_seen.patch

$(eval $(call eco_source_rules,METAL,$(METAL_DIR),$(METAL_PATCHES)))

metal-src: $(METAL_SRC)/patched.md5

metal-sources: metal-src $(METAL_DIR)/designs/corr_sw.json $(METAL_DIR)/designs/design.json

METAL_RTL_corr_sw     := $(call eco_sources,$(RTL_corr_sw),METAL,$(METAL_SRC))
METAL_RTL_velour_corr := $(call eco_sources,$(RTL_velour_corr),METAL,$(METAL_SRC))

.PHONY: metal-src metal-sources

# ----------------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------------

# The reference of the equivalence checks, made exactly as for release 1.1.
# The top's logic does not change, and its netlist must equal release 1.1's
define metal_synth_rules

$(1)_METAL         := $(METAL_DIR)/$(1)
$(1)_METAL_NETLIST := $(METAL_DIR)/$(1)/synth/$(1).v

$$($(1)_METAL)/synth/inputs.md5 $$($(1)_METAL_NETLIST): override THREADS = 8

$$($(1)_METAL)/synth/inputs.md5: $$(METAL_SRC)/patched.md5 $$(CELL_LIB_slow) $$(SRAM_LIB_slow) $$(TECH_LEFS) \
    tools/synth.tcl tools/tools.mk FORCE
	$$(call content_stamp,$$(SYNTH) $$(BLACKBOX_$(1)) $$(METAL_RTL_$(1)))

$$($(1)_METAL_NETLIST): $$($(1)_METAL)/synth/inputs.md5
	$$(SYNTH) top $(1) netlist $$@ sdc $$(METAL_SRC)/$$(SDC_$(1)) stages $$(@D)/stages \
	  blackbox "$$(BLACKBOX_$(1))" libs "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" lefs "$$(TECH_LEFS)" \
	  files "$$(METAL_RTL_$(1))" 2>&1 | tee $$(@D)/synth.log

metal-synth-$(1): $$($(1)_METAL_NETLIST)

.PHONY: metal-synth-$(1)

endef

$(eval $(call metal_synth_rules,corr_sw))
$(eval $(call metal_synth_rules,velour_corr))

metal-synth: metal-synth-corr_sw metal-synth-velour_corr

.PHONY: metal-synth

# ----------------------------------------------------------------------------
# Metal change of the partition
# ----------------------------------------------------------------------------

# Starts from release 1.1's final database as make rebuilds it, and maps the
# change onto its spare cells
METAL_START       := $(ECO_DIR)/corr_sw/final/corr_sw.odb
METAL_MAP         := eco/03_enable_seen.tcl
METAL_STAGE       := $(corr_sw_ECO_STAGE) SDC_FILE=$(METAL_SRC)/$(SDC_corr_sw)
METAL_PARTITION   := $(METAL_DIR)/corr_sw

$(METAL_PARTITION)/metal/metal.md5: $(METAL_MAP) $(STAGE_COMMON) flow/corr_sw.tcl flow/eco_metal.tcl \
    flow/eco_common.tcl $(METAL_SRC)/patched.md5 $(ECO_LIBS_corr_sw) $(ECO_FAST_corr_sw) FORCE
	$(call eco_stamp,,$(METAL_START) $(ECO_DIR)/corr_sw/final/corr_sw.spef)

$(METAL_PARTITION)/metal/corr_sw_metal.odb: $(METAL_PARTITION)/metal/metal.md5
	$(METAL_STAGE) STAGE_IN=$(METAL_START) METAL_MAP=$(METAL_MAP) RESULT_DIR=$(@D) \
	  $(PNR) flow/eco_metal.tcl 2>&1 | tee $(@D)/metal.log

metal-change: $(METAL_PARTITION)/metal/corr_sw_metal.odb

# Final database, DEF, netlist and extracted timing
$(METAL_PARTITION)/final/final.md5: $(METAL_PARTITION)/metal/corr_sw_metal.odb $(STAGE_COMMON) flow/corr_sw.tcl \
    flow/finish.tcl $(ECO_LIBS_corr_sw) $(ECO_FAST_corr_sw) FORCE
	$(call content_stamp,)

$(METAL_PARTITION)/final/corr_sw.odb: $(METAL_PARTITION)/final/final.md5
	$(METAL_STAGE) STAGE_IN=$(METAL_PARTITION)/metal/corr_sw_metal.odb RESULT_DIR=$(@D) \
	  $(PNR) flow/finish.tcl 2>&1 | tee $(@D)/final.log

$(METAL_PARTITION)/final/corr_sw.gds: $(METAL_PARTITION)/final/corr_sw.odb flow/gds.py $(ECO_GDS_corr_sw)
	$(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_PARTITION)/final/corr_sw.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lefs $(abspath $(ECO_LEFS_corr_sw)) --cells $(ECO_GDS_corr_sw) \
	  --output $@ 2>&1 | tee $(@D)/gds.log

# Slack in each mode at both corners, from the final extraction
$(METAL_PARTITION)/final/corr_sw_timing_%_figures.txt: $(METAL_PARTITION)/final/corr_sw.odb flow/eco_timing.tcl
	$(METAL_STAGE) SDC_FILE=$(METAL_SRC)/constraints/corr_sw_$*.sdc MODE=$* STAGE_IN=$< \
	  SPEF_FILE=$(METAL_PARTITION)/final/corr_sw.spef RESULT_DIR=$(@D) \
	  $(PNR) flow/eco_timing.tcl 2>&1 | tee $(@D)/timing_$*.log

METAL_FIGURES := $(METAL_PARTITION)/metal/corr_sw_metal_figures.txt $(METAL_PARTITION)/final/corr_sw_final_figures.txt \
                 $(foreach mode,$(corr_sw_ECO_MODES),$(METAL_PARTITION)/final/corr_sw_timing_$(mode)_figures.txt)

metal-final-corr_sw: $(METAL_PARTITION)/final/corr_sw.gds $(METAL_FIGURES)

.PHONY: metal-change metal-final-corr_sw
