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

# The top's utilization counts the routed partition's content
FINAL_AREA_velour_corr := $(BUILD)/corr_sw/final/corr_sw_area.txt

# The flow times the functional mode. A level first gets an ECO round in
# each mode of ECO_MODES that its layout can miss: the top's test-mode reset
# from rst_n to the sequencer's release flop, which sits beside the
# partition's sample-side reset at the west edge, is timed only in shift
# mode. With nothing to repair, a round passes its database on as it is
ECO_MODES_corr_sw     :=
ECO_MODES_velour_corr := shift

# ----------------------------------------------------------------------------
# Level template
# ----------------------------------------------------------------------------

define backend_rules

$(1)_BACKEND := $$($(1)_STAGE) FAST_LIB_FILES="$$(FAST_LIBS_$(1))"

# Clock tree and repair
$$($(1)_DIR)/cts/cts.md5: $$($(1)_DIR)/place/$(1)_placed.odb $$(STAGE_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/cts.tcl \
    $$(FAST_LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/cts/$(1)_cts.odb: $$($(1)_DIR)/cts/cts.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/place/$(1)_placed.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/cts.tcl 2>&1 | tee $$(@D)/cts.log

cts-$(1): $$($(1)_DIR)/cts/$(1)_cts.odb

# Global route, repair, antennas and fill
$$($(1)_DIR)/route/grt.md5: $$($(1)_DIR)/cts/$(1)_cts.odb $$(STAGE_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/grt.tcl \
    $$(LIBS_$(1)) $$(FAST_LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/route/$(1)_grt.odb: $$($(1)_DIR)/route/grt.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/cts/$(1)_cts.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/grt.tcl 2>&1 | tee $$(@D)/grt.log

grt-$(1): $$($(1)_DIR)/route/$(1)_grt.odb

# Detailed route
$$($(1)_DIR)/route/route.md5: $$($(1)_DIR)/route/$(1)_grt.odb $$(STAGE_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/route.tcl \
    $$(LIBS_$(1)) $$(FAST_LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/route/$(1)_route.odb: $$($(1)_DIR)/route/route.md5
	$$($(1)_BACKEND) STAGE_IN=$$($(1)_DIR)/route/$(1)_grt.odb GUIDE_FILE=$$($(1)_DIR)/route/$(1)_grt.guide \
	  RESULT_DIR=$$(@D) $$(PNR) flow/route.tcl 2>&1 | tee $$(@D)/route.log

route-$(1): $$($(1)_DIR)/route/$(1)_route.odb

# Last repairs on extracted wires, first in each mode of ECO_MODES
$$($(1)_DIR)/eco/eco.md5: $$($(1)_DIR)/route/$(1)_route.odb $$(STAGE_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/eco.tcl \
    $$(LIBS_$(1)) $$(FAST_LIBS_$(1)) FORCE
	$$(call content_stamp,$$(ECO_MODES_$(1)))

$$($(1)_DIR)/eco/$(1)_eco.odb: $$($(1)_DIR)/eco/eco.md5
	stage_in=$$($(1)_DIR)/route/$(1)_route.odb; \
	for mode in $$(ECO_MODES_$(1)); do \
	  $$($(1)_BACKEND) SDC_FILE=constraints/$(1)_$$$$mode.sdc STAGE_IN=$$$$stage_in RESULT_DIR=$$(@D)/$$$$mode \
	    $$(PNR) flow/eco.tcl 2>&1 | tee $$(@D)/eco_$$$$mode.log || exit 1; \
	  stage_in=$$(@D)/$$$$mode/$(1)_eco.odb; \
	done; \
	$$($(1)_BACKEND) STAGE_IN=$$$$stage_in RESULT_DIR=$$(@D) \
	  $$(PNR) flow/eco.tcl 2>&1 | tee $$(@D)/eco.log

eco-$(1): $$($(1)_DIR)/eco/$(1)_eco.odb

# Final database, DEF, netlist and extracted timing
$$($(1)_DIR)/final/final.md5: $$($(1)_DIR)/eco/$(1)_eco.odb $$(STAGE_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/finish.tcl \
    $$(FINAL_AREA_$(1)) $$(LIBS_$(1)) $$(FAST_LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/final/$(1).odb: $$($(1)_DIR)/final/final.md5
	$$($(1)_BACKEND) $$(if $$(FINAL_AREA_$(1)),PARTITION_AREA=$$(FINAL_AREA_$(1))) STAGE_IN=$$($(1)_DIR)/eco/$(1)_eco.odb RESULT_DIR=$$(@D) \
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

# Both routed levels linked into one design, with their extracted wires, one
# session a corner. The core clock's insertion and skew are held to the
# specification's limits
FLAT_CLOCK_DIR    := $(BUILD)/flat
FLAT_CLOCK_LIMITS ?= clk 3.0 0.6

define flat_clock_rule
$(FLAT_CLOCK_DIR)/clock_tree_$(1).rpt: $(CHECK_FINAL_corr_sw)/corr_sw.odb $(CHECK_FINAL_velour_corr)/velour_corr.odb \
    scripts/clock_tree_report.tcl constraints/velour_corr_flat.sdc
	@mkdir -p $$(@D)
	CORNER=$(1) CLOCK_LIMITS="$$(FLAT_CLOCK_LIMITS)" LIB_FILES="$$(CELL_LIB_$(1)) $$(SRAM_LIB_$(1))" \
	  TOP=velour_corr PARTITION_INSTANCE=u_sw \
	  NETLISTS="$$(CHECK_FINAL_corr_sw)/corr_sw.v $$(CHECK_FINAL_velour_corr)/velour_corr.v" \
	  SPEF_FILES=". $$(CHECK_FINAL_velour_corr)/velour_corr_$(1).spef u_sw $$(CHECK_FINAL_corr_sw)/corr_sw_$(1).spef" \
	  SDC_FILE=constraints/velour_corr_flat.sdc REPORT_FILE=$$@ \
	  $$(PNR) scripts/clock_tree_report.tcl 2>&1 | tee $$(@D)/clock_tree_$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call flat_clock_rule,$(corner))))

clock-tree-flat: $(foreach corner,$(CORNERS),$(FLAT_CLOCK_DIR)/clock_tree_$(corner).rpt)

# Failing case: a skew limit of 10 ps must fail
clock-tree-flat-selftest: $(CHECK_FINAL_corr_sw)/corr_sw.odb $(CHECK_FINAL_velour_corr)/velour_corr.odb
	@mkdir -p $(FLAT_CLOCK_DIR)/selftest
	if $(MAKE) --no-print-directory FLAT_CLOCK_LIMITS="clk 3.0 0.01" FLAT_CLOCK_DIR=$(FLAT_CLOCK_DIR)/selftest \
	    $(FLAT_CLOCK_DIR)/selftest/clock_tree_slow.rpt > $(FLAT_CLOCK_DIR)/selftest/make.log 2>&1; then \
	  echo "FAIL clock tree selftest: a skew limit of 10 ps passed"; exit 1; \
	fi
	grep -q "^FAIL clock tree clk at the slow corner: skew" $(FLAT_CLOCK_DIR)/selftest/make.log
	@echo "PASS clock tree selftest: a skew limit of 10 ps fails"

.PHONY: clock-tree-flat clock-tree-flat-selftest

$(FINAL_AREA_velour_corr): $(corr_sw_DIR)/final/corr_sw.odb ;

# ----------------------------------------------------------------------------
# Supply source points
# ----------------------------------------------------------------------------

# Both sign-off configurations take their source points from the top's grid
SOURCES_TOP       ?= signoff/velour_corr.sources.toml
SOURCES_PARTITION ?= signoff/corr_sw.sources.toml

power-sources: $(velour_corr_DIR)/floorplan/velour_corr_pdn.odb scripts/power_sources.tcl
	FLOW_SETTINGS=flow/velour_corr.tcl STAGE_IN=$< \
	  TOP_SOURCES=$(SOURCES_TOP) PARTITION_SOURCES=$(SOURCES_PARTITION) \
	  $(PNR) scripts/power_sources.tcl 2>&1 | tee $(velour_corr_DIR)/floorplan/power_sources.log

.PHONY: power-sources
