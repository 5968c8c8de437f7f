# ============================================================================
# backend.mk
# Clock tree, routing, ECO, GDS and partition views
# ============================================================================

FAST_LIBS_corr_sw     := $(CELL_LIB_fast) $(SRAM_LIB_fast)
FAST_LIBS_velour_corr := $(CELL_LIB_fast) $(SRAM_LIB_fast) $(PARTITION_VIEWS)/corr_sw_fast.lib

STAGE_COMMON          := $(FLOW_COMMON) flow/reports.tcl

# Layouts of the cells, the SRAMs and the hardened partition
KLAYOUT_PYTHON        ?= $(or $(PYTHON_EXE),python3)
GDS_SRAMS             := $(foreach t,$(SRAM_TYPES),$(call platform_view,gds,$(KIT)/sg13g2_sram/gds/$(call SRAM_NAME,$(t)).gds))
GDS_CELLS_corr_sw     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(GDS_SRAMS)
GDS_CELLS_velour_corr := $(GDS_CELLS_corr_sw) $(PARTITION_VIEWS)/corr_sw.gds

# ----------------------------------------------------------------------------
# Level template
# ----------------------------------------------------------------------------

define backend_rules

$(1)_BACKEND := $$($(1)_STAGE) FAST_LIB_FILES="$$(FAST_LIBS_$(1))"

# Clock tree and repair
$$($(1)_DIR)/cts/cts.md5: $$($(1)_DIR)/place/$(1)_placed.odb $$(STAGE_COMMON) flow/$(1).tcl flow/cts.tcl \
    $$(FAST_LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/cts/$(1)_cts.odb: $$($(1)_DIR)/cts/cts.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/place/$(1)_placed.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/cts.tcl 2>&1 | tee $$(@D)/cts.log

cts-$(1): $$($(1)_DIR)/cts/$(1)_cts.odb

# Global route, repair, antennas and fill
$$($(1)_DIR)/route/grt.md5: $$($(1)_DIR)/cts/$(1)_cts.odb $$(STAGE_COMMON) flow/$(1).tcl flow/grt.tcl FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/route/$(1)_grt.odb: $$($(1)_DIR)/route/grt.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/cts/$(1)_cts.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/grt.tcl 2>&1 | tee $$(@D)/grt.log

grt-$(1): $$($(1)_DIR)/route/$(1)_grt.odb

# Detailed route
$$($(1)_DIR)/route/route.md5: $$($(1)_DIR)/route/$(1)_grt.odb $$(STAGE_COMMON) flow/$(1).tcl flow/route.tcl FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/route/$(1)_route.odb: $$($(1)_DIR)/route/route.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/route/$(1)_grt.odb GUIDE_FILE=$$($(1)_DIR)/route/$(1)_grt.guide \
	  RESULT_DIR=$$(@D) $$(PNR) flow/route.tcl 2>&1 | tee $$(@D)/route.log

route-$(1): $$($(1)_DIR)/route/$(1)_route.odb

# Last repairs on extracted wires. With nothing to repair the routed
# database is passed on as it is
$$($(1)_DIR)/eco/eco.md5: $$($(1)_DIR)/route/$(1)_route.odb $$(STAGE_COMMON) flow/$(1).tcl flow/eco.tcl FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/eco/$(1)_eco.odb: $$($(1)_DIR)/eco/eco.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/route/$(1)_route.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/eco.tcl 2>&1 | tee $$(@D)/eco.log

eco-$(1): $$($(1)_DIR)/eco/$(1)_eco.odb

# Final database, DEF, netlist and extracted timing
$$($(1)_DIR)/final/final.md5: $$($(1)_DIR)/eco/$(1)_eco.odb $$(STAGE_COMMON) flow/$(1).tcl flow/finish.tcl FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/final/$(1).odb: $$($(1)_DIR)/final/final.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/eco/$(1)_eco.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/finish.tcl 2>&1 | tee $$(@D)/final.log

# GDS
$$($(1)_DIR)/final/$(1).gds: $$($(1)_DIR)/final/$(1).odb flow/gds.py $$(GDS_CELLS_$(1))
	$$(KLAYOUT_PYTHON) flow/gds.py --def $$($(1)_DIR)/final/$(1).def --tech $$(PLATFORM_DIR)/sg13g2.lyt \
	  --lefs $$(abspath $$(LEFS_$(1))) --cells $$(GDS_CELLS_$(1)) \
	  --output $$@ 2>&1 | tee $$(@D)/gds.log

final-$(1): $$($(1)_DIR)/final/$(1).gds

# Clock tree insertion and skew at the slow corner, after the tree and on
# the final layout
$(1)_CLOCK_REPORT := FLOW_SETTINGS=flow/$(1).tcl LIB_FILES="$$(LIBS_$(1))" SDC_FILE=$$(SDC_$(1))

$$($(1)_DIR)/cts/$(1)_clock_tree.rpt: $$($(1)_DIR)/cts/$(1)_cts.odb scripts/clock_tree_report.tcl
	$$($(1)_CLOCK_REPORT) STAGE_IN=$$< RESULT_DIR=$$(@D) REPORT_FILE=$$@ \
	  $$(PNR) scripts/clock_tree_report.tcl 2>&1 | tee $$(@D)/clock_tree.log

$$($(1)_DIR)/final/$(1)_clock_tree.rpt: $$($(1)_DIR)/final/$(1).odb scripts/clock_tree_report.tcl
	$$($(1)_CLOCK_REPORT) STAGE_IN=$$< RESULT_DIR=$$(@D) REPORT_FILE=$$@ \
	  $$(PNR) scripts/clock_tree_report.tcl 2>&1 | tee $$(@D)/clock_tree.log

clock-tree-$(1): $$($(1)_DIR)/cts/$(1)_clock_tree.rpt $$($(1)_DIR)/final/$(1)_clock_tree.rpt

# Picture of the routed level
$$($(1)_DIR)/final/$(1)_final.png: $$($(1)_DIR)/final/$(1).odb scripts/layout_image.tcl
	LEF_FILES="$$(LEFS_$(1))" DEF_FILE=$$($(1)_DIR)/final/$(1).def IMAGE_FILE=$$@ \
	  $$(OPENROAD_IMAGE) scripts/layout_image.tcl 2>&1 | tee $$($(1)_DIR)/final/image.log

image-final-$(1): $$($(1)_DIR)/final/$(1)_final.png

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) clock-tree-$(1) image-final-$(1)

endef

$(eval $(call backend_rules,corr_sw))
$(eval $(call backend_rules,velour_corr))

# ----------------------------------------------------------------------------
# Partition views from the routed partition
# ----------------------------------------------------------------------------

# These replace the rules that wrote the views from the placement, so the
# top is placed against the routed partition
PARTITION_FINAL := $(corr_sw_DIR)/final/corr_sw.odb
VIEW_STAGE      := SDC_FILE=$(PARTITION_VIEWS)/sdc/$(notdir $(SDC_corr_sw)) STAGE_IN=$(PARTITION_FINAL) RESULT_DIR=$(PARTITION_VIEWS)

$(PARTITION_VIEWS)/corr_sw.lef: $(PARTITION_FINAL) flow/views.tcl $(VIEW_SDC)
	$(corr_sw_STAGE) $(VIEW_STAGE) VIEW=lef $(PNR) flow/views.tcl 2>&1 | tee $(@D)/lef.log

define view_rule
$(PARTITION_VIEWS)/corr_sw_$(1).lib: $(PARTITION_FINAL) flow/views.tcl $(VIEW_SDC)
	FLOW_SETTINGS=flow/corr_sw.tcl LIB_FILES="$$(CELL_LIB_$(1)) $$(SRAM_LIB_$(1))" $$(VIEW_STAGE) VIEW=$(1) \
	  $$(PNR) flow/views.tcl 2>&1 | tee $$(@D)/$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call view_rule,$(corner))))

$(PARTITION_VIEWS)/corr_sw.gds: $(corr_sw_DIR)/final/corr_sw.gds
	cp $< $@

views-corr_sw: $(PARTITION_VIEWS)/corr_sw.gds

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

eco: eco-corr_sw views-corr_sw eco-velour_corr
final: final-corr_sw views-corr_sw final-velour_corr
images-final: image-final-corr_sw image-final-velour_corr

.PHONY: eco final images-final

# ----------------------------------------------------------------------------
# Flat clock tree
# ----------------------------------------------------------------------------

# Both routed levels linked into one design, with their extracted wires
FLAT_CLOCK_DIR := $(BUILD)/flat

$(FLAT_CLOCK_DIR)/clock_tree.rpt: $(corr_sw_DIR)/final/corr_sw.odb $(velour_corr_DIR)/final/velour_corr.odb \
    scripts/clock_tree_report.tcl constraints/velour_corr_flat.sdc
	@mkdir -p $(@D)
	LIB_FILES="$(CELL_LIB_slow) $(SRAM_LIB_slow)" TOP=velour_corr PARTITION_INSTANCE=u_sw \
	  NETLISTS="$(corr_sw_DIR)/final/corr_sw.v $(velour_corr_DIR)/final/velour_corr.v" \
	  SPEF_FILES=". $(velour_corr_DIR)/final/velour_corr.spef u_sw $(corr_sw_DIR)/final/corr_sw.spef" \
	  SDC_FILE=constraints/velour_corr_flat.sdc REPORT_FILE=$@ \
	  $(PNR) scripts/clock_tree_report.tcl 2>&1 | tee $(@D)/clock_tree.log

clock-tree-flat: $(FLAT_CLOCK_DIR)/clock_tree.rpt

.PHONY: clock-tree-flat
