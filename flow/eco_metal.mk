# ============================================================================
# eco_metal.mk
# Metal-only ECO of release 1.1 from its spare cells
# ============================================================================

METAL_DIR     := $(BUILD)/eco2
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) eco/03_enable_seen.patch

# The bench of release 1.2 runs the starts after a stop with sample_clk
# stopped as a run of its own
METAL_RUNS    := stale_enable

$(eval $(call eco_source_rules,METAL,$(METAL_DIR),$(METAL_PATCHES),$(METAL_RUNS)))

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

# The stage reads the patched constraints, which come with the sources
METAL_SDC_ALL := $(addprefix $(METAL_SRC)/,$(SDC_ALL_corr_sw))

$(METAL_SDC_ALL): $(METAL_SRC)/patched.md5 ;

# The router's result depends on its thread count, so the stage keeps one
$(METAL_PARTITION)/metal/corr_sw_metal.odb: override THREADS = 8

$(METAL_PARTITION)/metal/metal.md5: $(METAL_MAP) $(STAGE_COMMON) flow/corr_sw.tcl flow/eco_metal.tcl \
    flow/metal_blockage.py flow/eco_common.tcl $(METAL_ROUTE_HOOK) $(METAL_SDC_ALL) $(ECO_LIBS_corr_sw) \
    $(ECO_FAST_corr_sw) FORCE
	$(call eco_stamp,,$(METAL_START) $(ECO_DIR)/corr_sw/final/corr_sw.spef)

$(METAL_PARTITION)/metal/corr_sw_metal.odb: $(METAL_PARTITION)/metal/metal.md5
	$(METAL_STAGE) STAGE_IN=$(METAL_START) START_DEF=$(basename $(METAL_START)).def METAL_MAP=$(METAL_MAP) \
	  METAL_PYTHON=$(KLAYOUT_PYTHON) METAL_ROUTE_HOOK=$(METAL_ROUTE_HOOK) RESULT_DIR=$(@D) \
	  $(PNR) flow/eco_metal.tcl 2>&1 | tee $(@D)/metal.log

metal-change: $(METAL_PARTITION)/metal/corr_sw_metal.odb

# Final database, DEF, netlist and extracted timing
$(METAL_PARTITION)/final/final.md5: $(METAL_PARTITION)/metal/corr_sw_metal.odb $(STAGE_COMMON) flow/corr_sw.tcl \
    flow/finish.tcl $(METAL_SDC_ALL) $(ECO_LIBS_corr_sw) $(ECO_FAST_corr_sw) FORCE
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

# ----------------------------------------------------------------------------
# Equivalence of the changed partition
# ----------------------------------------------------------------------------

# The final netlist against the synthesized netlist of the three patches.
# Equivalence found no partner for the used spare flops under their spare
# names within its budget, so it reads a copy of the netlist in which they
# carry their registers' names (tools/README.rst)
metal-equiv: $(METAL_PARTITION)/final/corr_sw.odb $(corr_sw_METAL_NETLIST) scripts/metal_names.py
	@mkdir -p $(METAL_PARTITION)/equiv
	python3 scripts/metal_names.py --netlist $(METAL_PARTITION)/final/corr_sw.v \
	  --used $(METAL_PARTITION)/metal/corr_sw_spares_used.txt --output $(METAL_PARTITION)/equiv/corr_sw.v
	EQUIVALENCE_REFERENCE=$(corr_sw_METAL_NETLIST) EQUIVALENCE_NETLIST=$(METAL_PARTITION)/equiv/corr_sw.v \
	  $(EQUIVALENCE) corr_sw $(METAL_PARTITION) "$(METAL_RTL_corr_sw)" "$(CELL_LIB_slow) $(SRAM_LIB_slow)" "$(BLACKBOX_corr_sw)"

# The check must fail release 1.1's final netlist, which lacks patch 03, as
# not equivalent (exit 1) rather than on its setup
metal-equiv-selftest: $(corr_sw_METAL_NETLIST)
	@mkdir -p $(METAL_DIR)/selftest
	status=0; \
	EQUIVALENCE_REFERENCE=$(corr_sw_METAL_NETLIST) EQUIVALENCE_NETLIST=$(ECO_DIR)/corr_sw/final/corr_sw.v \
	  EQUIVALENCE_WORK=$(METAL_DIR)/selftest/equivalence \
	  $(EQUIVALENCE) corr_sw $(METAL_PARTITION) "$(METAL_RTL_corr_sw)" "$(CELL_LIB_slow) $(SRAM_LIB_slow)" "$(BLACKBOX_corr_sw)" \
	  > $(METAL_DIR)/selftest/equiv.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -5 $(METAL_DIR)/selftest/equiv.log; echo "FAIL equivalence selftest: exit $$status on release 1.1's netlist"; exit 1; \
	fi
	@echo "PASS equivalence selftest: release 1.1's netlist is not equivalent to the three patches"

.PHONY: metal-equiv metal-equiv-selftest

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# As for the earlier releases: one session a corner, from constraints
# without a driving cell
METAL_VIEWS      := $(METAL_PARTITION)/views
METAL_VIEW_SDC   := $(patsubst constraints/%,$(METAL_VIEWS)/sdc/%,$(SDC_ALL_corr_sw))
METAL_VIEW_STAGE := SDC_FILE=$(METAL_VIEWS)/sdc/$(notdir $(SDC_corr_sw)) STAGE_IN=$(METAL_PARTITION)/final/corr_sw.odb \
                    RESULT_DIR=$(METAL_VIEWS)

$(METAL_VIEWS)/sdc/%.sdc: $(METAL_SRC)/patched.md5
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $(METAL_SRC)/constraints/$*.sdc > $@

$(METAL_VIEWS)/corr_sw.lef: $(METAL_PARTITION)/final/corr_sw.odb flow/views.tcl $(METAL_VIEW_SDC)
	$(corr_sw_STAGE) $(METAL_VIEW_STAGE) VIEW=lef $(PNR) flow/views.tcl 2>&1 | tee $(@D)/lef.log

define metal_view_rule
$(METAL_VIEWS)/corr_sw_$(1).lib: $(METAL_PARTITION)/final/corr_sw.odb flow/views.tcl $(METAL_VIEW_SDC)
	FLOW_SETTINGS=flow/corr_sw.tcl LIB_FILES="$$(CELL_LIB_$(1)) $$(SRAM_LIB_$(1))" $$(METAL_VIEW_STAGE) VIEW=$(1) \
	  $$(PNR) flow/views.tcl 2>&1 | tee $$(@D)/$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call metal_view_rule,$(corner))))

$(METAL_VIEWS)/corr_sw.gds: $(METAL_PARTITION)/final/corr_sw.gds
	cp $< $@

# A metal-only change keeps the abstract: only antenna values may differ
$(METAL_VIEWS)/corr_sw_lef.rpt: $(METAL_VIEWS)/corr_sw.lef
	@{ echo "# generated by flow/eco_metal.mk"; \
	  if cmp -s $(ECO_VIEWS)/corr_sw.lef $<; then \
	    echo "the partition's LEF equals release 1.1's"; \
	  elif cmp -s <($(call ECO_LEF_SHAPES,$(ECO_VIEWS)/corr_sw.lef)) <($(call ECO_LEF_SHAPES,$<)); then \
	    echo "the partition's LEF differs from release 1.1's in antenna values or obstructions only:"; \
	    diff $(ECO_VIEWS)/corr_sw.lef $< | head -60 || true; \
	  else \
	    echo "the partition's LEF differs from release 1.1's in its outline or pins:"; \
	    diff $(ECO_VIEWS)/corr_sw.lef $< | head -40 || true; \
	    exit 1; \
	  fi; } > $@.new
	mv $@.new $@
	cat $@

metal-views: $(METAL_VIEWS)/corr_sw.lef $(METAL_VIEWS)/corr_sw_lef.rpt $(METAL_VIEWS)/corr_sw.gds \
  $(foreach corner,$(CORNERS),$(METAL_VIEWS)/corr_sw_$(corner).lib)

.PHONY: metal-views

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's logic does not change, so it keeps release 1.1's database, DEF,
# netlist and extraction, and only its GDS takes the partition's new one.
# Its synthesis from the three patches must equal release 1.1's
METAL_TOP       := $(METAL_DIR)/velour_corr
METAL_TOP_FILES := velour_corr.odb velour_corr.def velour_corr.v velour_corr.spef \
                   $(foreach corner,$(CORNERS),velour_corr_$(corner).spef) velour_corr_area.txt
METAL_GDS_velour_corr := $(subst $(PARTITION_VIEWS)/,$(METAL_VIEWS)/,$(GDS_CELLS_velour_corr))

$(METAL_TOP)/final/kept.txt: $(addprefix $(ECO_DIR)/velour_corr/final/,$(METAL_TOP_FILES)) \
    $(velour_corr_METAL_NETLIST) $(velour_corr_ECO_NETLIST)
	@mkdir -p $(@D)
	cp $(addprefix $(ECO_DIR)/velour_corr/final/,$(METAL_TOP_FILES)) $(@D)/
	{ echo "# generated by flow/eco_metal.mk"; \
	  if cmp -s $(velour_corr_ECO_NETLIST) $(velour_corr_METAL_NETLIST); then \
	    echo "the top's synthesis of the three patches equals release 1.1's"; \
	  else \
	    echo "the top's synthesis of the three patches differs from release 1.1's"; exit 1; \
	  fi; \
	  for file in $(METAL_TOP_FILES); do \
	    cmp -s $(ECO_DIR)/velour_corr/final/$$file $(@D)/$$file || { echo "$$file differs from release 1.1's"; exit 1; }; \
	    echo "kept from release 1.1: $$file $$(md5sum < $(@D)/$$file | cut -c1-32)"; \
	  done; } > $@.new
	mv $@.new $@
	cat $@

$(METAL_TOP)/final/velour_corr.gds: $(METAL_TOP)/final/kept.txt flow/gds.py $(METAL_GDS_velour_corr) \
    $(METAL_VIEWS)/corr_sw.lef $(METAL_VIEWS)/corr_sw_lef.rpt
	$(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_TOP)/final/velour_corr.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lefs $(abspath $(subst $(PARTITION_VIEWS)/,$(METAL_VIEWS)/,$(LEFS_velour_corr))) --cells $(METAL_GDS_velour_corr) \
	  --output $@ 2>&1 | tee $(@D)/gds.log

metal-final-velour_corr: $(METAL_TOP)/final/velour_corr.gds

metal-final: metal-final-corr_sw metal-views metal-final-velour_corr

.PHONY: metal-final-velour_corr metal-final

# ----------------------------------------------------------------------------
# Scan chains and mask layers
# ----------------------------------------------------------------------------

# The used spare flops join a chain, so the partition's chain lists grow
METAL_CHAINS := $(METAL_PARTITION)/metal/corr_sw_chains.txt

$(METAL_CHAINS): $(METAL_PARTITION)/final/corr_sw.odb $(corr_sw_DIR)/place/corr_sw_chains.txt scripts/metal_chains.py
	python3 scripts/metal_chains.py --chains $(corr_sw_DIR)/place/corr_sw_chains.txt \
	  --used $(METAL_PARTITION)/metal/corr_sw_spares_used.txt --netlist $(METAL_PARTITION)/final/corr_sw.v --output $@

# Each level's GDS against release 1.1's, layer by layer, and its supply
# grid: the special nets of its DEF must equal release 1.1's
METAL_GDS_MAP := $(PLATFORM_DIR)/sg13g2.map
metal_grid     = sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(1)

define metal_layer_rules
$(METAL_DIR)/$(1)_layers.rpt: $(METAL_DIR)/$(1)/final/$(1).gds scripts/gds_layers.py
	$$(KLAYOUT_PYTHON) scripts/gds_layers.py --before $(ECO_DIR)/$(1)/final/$(1).gds --after $$< \
	  --map $$(METAL_GDS_MAP) --output $$@

$(METAL_DIR)/$(1)_grid.rpt: $(METAL_DIR)/$(1)/final/$(1).gds
	{ echo "# generated by flow/eco_metal.mk"; \
	  if cmp -s <($$(call metal_grid,$(ECO_DIR)/$(1)/final/$(1).def)) <($$(call metal_grid,$(METAL_DIR)/$(1)/final/$(1).def)); then \
	    echo "PASS grid: the special nets of $(1) equal release 1.1's, $$$$($$(call metal_grid,$(METAL_DIR)/$(1)/final/$(1).def) | wc -l) lines"; \
	  else \
	    echo "FAIL grid: the special nets of $(1) differ from release 1.1's"; exit 1; \
	  fi; } > $$@.new
	mv $$@.new $$@
	cat $$@
endef
$(foreach level,corr_sw velour_corr,$(eval $(call metal_layer_rules,$(level))))

metal-layers: $(METAL_DIR)/corr_sw_layers.rpt $(METAL_DIR)/velour_corr_layers.rpt \
  $(METAL_DIR)/corr_sw_grid.rpt $(METAL_DIR)/velour_corr_grid.rpt

.PHONY: metal-layers

# ----------------------------------------------------------------------------
# Own checks, hand-off views and LVS netlist of release 1.2
# ----------------------------------------------------------------------------

# The checks of the earlier releases, pointed at release 1.2's final files,
# patched sources and chain lists, with their results under build/eco2
METAL_CHECK_VARS := CHECK_FINAL_corr_sw=$(METAL_DIR)/corr_sw/final CHECK_FINAL_velour_corr=$(METAL_DIR)/velour_corr/final \
                    CHECKS_DIR=$(METAL_DIR)/checks FLAT_DIR=$(METAL_DIR)/flat FLAT_CLOCK_DIR=$(METAL_DIR)/flat \
                    STRICT_DIR=$(METAL_DIR)/antenna_strict SCAN_STAGE=final SCAN_CHAINS_corr_sw=$(METAL_CHAINS) \
                    HANDOFF_PARTITION_DIR=$(METAL_DIR)/corr_sw HANDOFF_TOP_DIR=$(METAL_DIR)/velour_corr \
                    HANDOFF_VIEWS_DIR=$(METAL_DIR)/views
METAL_OWN_CHECKS := scan-shift power-cycle clock-tree-flat flat-timing-final antenna-strict views check-views \
                    reset-xcheck

metal-own-checks: metal-final metal-sources $(METAL_CHAINS) metal-layers
	$(MAKE) -k $(METAL_CHECK_VARS) RESET_RTL="$(METAL_RTL_velour_corr)" $(METAL_OWN_CHECKS)

# Hand-off views of release 1.2, from its final databases
metal-handoff: metal-final
	$(MAKE) $(METAL_CHECK_VARS) views check-views

# The partition's module of release 1.2's joined netlist as SPICE, for LVS
# of the merged GDS (signoff/velour_corr_metal_joined_lvs.toml)
metal-joined-spice: metal-final
	$(MAKE) $(METAL_CHECK_VARS) joined-spice

.PHONY: metal-own-checks metal-handoff metal-joined-spice

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The routed partition with its spares in magenta, the used ones in green
# and the touched nets in yellow, whole and around the synchronizer's group
METAL_IMAGE_AREA ?= 1190 585 1290 650
METAL_IMAGE_STAGE = LEF_FILES="$(ECO_LEFS_corr_sw)" DEF_FILE=$(METAL_PARTITION)/final/corr_sw.def HIGHLIGHT="spare_*"
metal_image_lists = used=$$(awk '$$2 ~ /^spare_/ {print $$2}' $(METAL_PARTITION)/metal/corr_sw_spares_used.txt); \
  nets=$$(grep -v generated $(METAL_PARTITION)/metal/corr_sw_metal_nets.txt | tr -d '\\' | tr '[]' '**')

$(METAL_PARTITION)/final/corr_sw_metal.png: $(METAL_PARTITION)/final/corr_sw.def scripts/layout_image.tcl
	$(metal_image_lists); $(METAL_IMAGE_STAGE) HIGHLIGHT_SECOND="$$used" HIGHLIGHT_NETS="$$nets" IMAGE_FILE=$@ \
	  $(OPENROAD_IMAGE) scripts/layout_image.tcl 2>&1 | tee $(@D)/metal_image.log

$(METAL_PARTITION)/final/corr_sw_metal_zoom.png: $(METAL_PARTITION)/final/corr_sw.def scripts/layout_image.tcl
	$(metal_image_lists); $(METAL_IMAGE_STAGE) HIGHLIGHT_SECOND="$$used" HIGHLIGHT_NETS="$$nets" AREA="$(METAL_IMAGE_AREA)" \
	  IMAGE_FILE=$@ $(OPENROAD_IMAGE) scripts/layout_image.tcl 2>&1 | tee $(@D)/metal_zoom_image.log

metal-images: $(METAL_PARTITION)/final/corr_sw_metal.png $(METAL_PARTITION)/final/corr_sw_metal_zoom.png

.PHONY: metal-images
