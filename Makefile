# ============================================================================
# Makefile
# Synthesis, floorplan and placement of the partition and the top
# ============================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD        ?= build
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Sign-off reads the flow platform's copies of the kit's views where it has
# them, so the layout does too
platform_view  = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(notdir $(2))) $(2))

CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

SRAM_TYPES    := 1P_256x32 1P_512x64 2P_256x32 1P_512x32
SRAM_NAME      = RM_IHPSG13_$(1)_c2_bm_bist
SRAM_LIB_slow := $(foreach t,$(SRAM_TYPES),$(call platform_view,lib,$(KIT)/sg13g2_sram/lib/$(call SRAM_NAME,$(t))_slow_1p08V_125C.lib))
SRAM_LIB_typ  := $(foreach t,$(SRAM_TYPES),$(call platform_view,lib,$(KIT)/sg13g2_sram/lib/$(call SRAM_NAME,$(t))_typ_1p20V_25C.lib))
SRAM_LIB_fast := $(foreach t,$(SRAM_TYPES),$(call platform_view,lib,$(KIT)/sg13g2_sram/lib/$(call SRAM_NAME,$(t))_fast_1p32V_m55C.lib))
SRAM_LEFS     := $(foreach t,$(SRAM_TYPES),$(call platform_view,lef,$(KIT)/sg13g2_sram/lef/$(call SRAM_NAME,$(t)).lef))

TECH_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Sources per level
# ----------------------------------------------------------------------------

RTL_COMMON       := rtl/velour_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_corr_sw      ?= $(RTL_COMMON) $(sort $(wildcard rtl/corr_sw/*.sv))
RTL_velour_corr  ?= $(RTL_COMMON) $(sort $(wildcard rtl/corr_sw/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SDC_corr_sw      ?= constraints/corr_sw_func.sdc
SDC_velour_corr  ?= constraints/velour_corr_func.sdc
SDC_ALL_corr_sw  := $(wildcard constraints/corr_sw_*.sdc)
SDC_ALL_velour_corr := $(filter-out constraints/velour_corr_flat%,$(wildcard constraints/velour_corr_*.sdc))

# The top sees the partition as a macro, through the views of its placement
PARTITION_VIEWS  := $(BUILD)/corr_sw/views
BLACKBOX_velour_corr := corr_sw
LEFS_corr_sw     := $(TECH_LEFS) $(SRAM_LEFS)
LEFS_velour_corr := $(TECH_LEFS) $(SRAM_LEFS) $(PARTITION_VIEWS)/corr_sw.lef
LIBS_corr_sw     := $(CELL_LIB_slow) $(SRAM_LIB_slow)
LIBS_velour_corr := $(CELL_LIB_slow) $(SRAM_LIB_slow) $(PARTITION_VIEWS)/corr_sw_slow.lib

FLOW_COMMON      := flow/setup.tcl flow/outline.tcl $(RELEASE_SETTINGS) $(RELEASE_INPUTS)

# The top's utilization counts the partition's content, not its outline
AREA_velour_corr := PARTITION_AREA=$(BUILD)/corr_sw/place/corr_sw_area.txt

CORNERS          := slow typ fast

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and changes only when one
# of them changes, so that a stage is redone on new content, not on a new
# time stamp. Every stage that reads the libraries lists them, because a
# new timing view of the partition leaves the floorplan's content as it was
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Level template
# ----------------------------------------------------------------------------

define level_rules

$(1)_DIR      := $(BUILD)/$(1)
$(1)_NETLIST  := $(BUILD)/$(1)/synth/$(1).v
$(1)_STAGE    := FLOW_SETTINGS=flow/$(1).tcl LIB_FILES="$$(LIBS_$(1))" LEF_FILES="$$(LEFS_$(1))" SDC_FILE=$$(SDC_$(1))

# Synthesis
$$($(1)_DIR)/synth/inputs.md5: $$(RTL_$(1)) $$(SDC_ALL_$(1)) $$(CELL_LIB_slow) $$(SRAM_LIB_slow) $$(TECH_LEFS) \
    tools/synth.tcl tools/tools.mk FORCE
	$$(call content_stamp,$$(SYNTH) $$(BLACKBOX_$(1)))

$$($(1)_NETLIST): $$($(1)_DIR)/synth/inputs.md5
	$$(SYNTH) top $(1) netlist $$@ sdc $$(SDC_$(1)) stages $$($(1)_DIR)/synth/stages \
	  blackbox "$$(BLACKBOX_$(1))" libs "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" lefs "$$(TECH_LEFS)" files "$$(RTL_$(1))" \
	  2>&1 | tee $$($(1)_DIR)/synth/synth.log

synth-$(1): $$($(1)_NETLIST)

# Floorplan: outline, macros, pins
$$($(1)_DIR)/floorplan/floorplan.md5: $$($(1)_NETLIST) $$(SDC_ALL_$(1)) $$(FLOW_COMMON) flow/$(1).tcl \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_kept.tcl $$(if $$(RELEASE_SETTINGS),flow/$(1)_pins.txt) \
    $$(LEFS_$(1)) $$(LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/floorplan/$(1)_floorplan.odb: $$($(1)_DIR)/floorplan/floorplan.md5
	$$($(1)_STAGE) NETLIST=$$($(1)_NETLIST) RESULT_DIR=$$(@D) \
	  $$(PNR) flow/floorplan.tcl 2>&1 | tee $$(@D)/floorplan.log

# Scan flops
$$($(1)_DIR)/floorplan/scan.md5: $$($(1)_DIR)/floorplan/$(1)_floorplan.odb $$(FLOW_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/scan_swap.tcl \
    $$(LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/floorplan/$(1)_scan.odb: $$($(1)_DIR)/floorplan/scan.md5
	$$($(1)_STAGE) STAGE_IN=$$($(1)_DIR)/floorplan/$(1)_floorplan.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/scan_swap.tcl 2>&1 | tee $$(@D)/scan_swap.log

# Power grid
$$($(1)_DIR)/floorplan/pdn.md5: $$($(1)_DIR)/floorplan/$(1)_scan.odb $$(FLOW_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/pdn.tcl \
    $$(LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/floorplan/$(1)_pdn.odb: $$($(1)_DIR)/floorplan/pdn.md5
	$$($(1)_STAGE) STAGE_IN=$$($(1)_DIR)/floorplan/$(1)_scan.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/pdn.tcl 2>&1 | tee $$(@D)/pdn.log

floorplan-$(1): $$($(1)_DIR)/floorplan/$(1)_pdn.odb

# Global placement
$$($(1)_DIR)/place/global.md5: $$($(1)_DIR)/floorplan/$(1)_pdn.odb $$(FLOW_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl flow/place.tcl \
    $$(LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/place/$(1)_global.odb: $$($(1)_DIR)/place/global.md5
	$$($(1)_STAGE) STAGE_IN=$$($(1)_DIR)/floorplan/$(1)_pdn.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/place.tcl 2>&1 | tee $$(@D)/global.log

# Scan stitch, repair and legal placement
$$($(1)_DIR)/place/placed.md5: $$($(1)_DIR)/place/$(1)_global.odb $$(FLOW_COMMON) $$(SDC_ALL_$(1)) flow/$(1).tcl \
    flow/scan_stitch.tcl flow/legalize.tcl flow/spares.tcl $$(LIBS_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_DIR)/place/$(1)_placed.odb: $$($(1)_DIR)/place/placed.md5
	$$($(1)_STAGE) STAGE_IN=$$($(1)_DIR)/place/$(1)_global.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/legalize.tcl 2>&1 | tee $$(@D)/placed.log

place-$(1): $$($(1)_DIR)/place/$(1)_placed.odb

# Checks on the placed level: constraints, macros, supplies
$$($(1)_DIR)/place/check.ok: $$($(1)_DIR)/place/$(1)_placed.odb flow/check_place.tcl
	$$($(1)_STAGE) STAGE_IN=$$< RESULT_DIR=$$(@D) \
	  $$(PNR) flow/check_place.tcl 2>&1 | tee $$(@D)/check_place.log
	touch $$@

check-place-$(1): $$($(1)_DIR)/place/check.ok

# Floorplan and scan targets, from the DEF
check-floorplan-$(1): $$($(1)_DIR)/place/$(1)_placed.odb scripts/check_floorplan.tcl
	FLOW_SETTINGS=flow/$(1).tcl LEF_FILES="$$(LEFS_$(1))" DEF_FILE=$$($(1)_DIR)/place/$(1)_placed.def $$(AREA_$(1)) \
	  $$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $$($(1)_DIR)/place/check_floorplan.log

# Layout picture
$$($(1)_DIR)/place/$(1)_placed.png: $$($(1)_DIR)/place/$(1)_placed.odb scripts/layout_image.tcl
	LEF_FILES="$$(LEFS_$(1))" DEF_FILE=$$($(1)_DIR)/place/$(1)_placed.def IMAGE_FILE=$$@ \
	  $$(OPENROAD_IMAGE) scripts/layout_image.tcl 2>&1 | tee $$($(1)_DIR)/place/image.log

image-$(1): $$($(1)_DIR)/place/$(1)_placed.png

# Equivalence of the placed netlist with the RTL
equiv-$(1): $$($(1)_DIR)/place/$(1)_placed.odb
	$$(EQUIVALENCE) $(1) $$($(1)_DIR) "$$(RTL_$(1))" "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" "$$(BLACKBOX_$(1))"

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-place-$(1) check-floorplan-$(1) image-$(1) equiv-$(1)

endef

$(eval $(call level_rules,corr_sw))
$(eval $(call level_rules,velour_corr))

# The own checks read the final layouts from these folders, which release
# 1.1's checks set to the ECO's
CHECK_FINAL_corr_sw     := $(corr_sw_DIR)/final
CHECK_FINAL_velour_corr := $(velour_corr_DIR)/final

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each corner's Liberty view comes from a session of its own, and from
# constraints without a driving cell, which would count into every arc
VIEW_SDC := $(patsubst constraints/%,$(PARTITION_VIEWS)/sdc/%,$(SDC_ALL_corr_sw))

$(PARTITION_VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

# The views themselves come from the routed partition (flow/backend.mk)
views-corr_sw: $(PARTITION_VIEWS)/corr_sw.lef $(foreach c,$(CORNERS),$(PARTITION_VIEWS)/corr_sw_$(c).lib)

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

# The partition is placed and its views written before the top
synth: synth-corr_sw synth-velour_corr
place: place-corr_sw views-corr_sw place-velour_corr
check-floorplan: check-floorplan-corr_sw

# Continuous integration: the partition through placement, its checks and
# the equivalence of its placed netlist
ci-flow: check-place-corr_sw check-floorplan-corr_sw equiv-corr_sw

# The floorplan check must fail on a known bad case
check-floorplan-selftest:
	@mkdir -p $(BUILD)/selftest
	if FLOW_SETTINGS=flow/corr_sw.tcl LEF_FILES="$(LEFS_corr_sw)" \
	     DEF_FILE=tests/cases/check_floorplan_bad/corr_sw_bad.def \
	     $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/selftest/check_floorplan.log 2>&1; then \
	  cat $(BUILD)/selftest/check_floorplan.log; echo "floorplan check passed a bad placement"; exit 1; \
	fi
	grep -E '^(PASS|FAIL)' $(BUILD)/selftest/check_floorplan.log
	@echo "floorplan check failed the bad placement, as it must"
	if FLOW_SETTINGS=flow/corr_sw.tcl LEF_FILES="$(LEFS_corr_sw)" \
	     DEF_FILE=tests/cases/check_floorplan_bad/corr_sw_first_stage.def \
	     $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BUILD)/selftest/check_floorplan_first_stage.log 2>&1; then \
	  echo "floorplan check passed a chain that ends on a first stage"; exit 1; \
	fi
	grep 'ends on synchronizer first stage' $(BUILD)/selftest/check_floorplan_first_stage.log

# The test that continuous integration runs
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/corr_sw $(BUILD)/velour_corr $(BUILD)/selftest

.PHONY: ci synth place check-floorplan ci-flow check-floorplan-selftest views-corr_sw clean

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

include scripts/flat_timing.mk

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------

-include flow/backend.mk
include scripts/antenna_strict.mk
include scripts/topmetal2_space.mk

# ----------------------------------------------------------------------------
# Functional ECO on the released layouts
# ----------------------------------------------------------------------------

include flow/eco.mk
include flow/eco_metal.mk
include flow/lp.mk
include flow/l64.mk
-include scripts/eco_images.mk

# ----------------------------------------------------------------------------
# The project's own netlist simulations
# ----------------------------------------------------------------------------

-include scripts/checks.mk
-include scripts/power_cycle.mk
include scripts/power_breakdown.mk
-include scripts/spares.mk
-include scripts/probes.mk
include scripts/gating.mk
include tests/status_reset/status_reset.mk
include tests/power_wait/power_wait.mk
include tests/reset_sources/reset_sources.mk
include tests/sample_zero/sample_zero.mk
include tests/mutants/mutants.mk
include tests/mutants/ports.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels of releases 2.3 and 3.3 to GDS and the sign-off source points
# first. The project's own checks of both releases and the hand-off views
# then run beside the sign-off command, which takes each release's partition
# and then its top. Releases 1.0 to 1.2, 2.0 and 3.0 and the ECO scripts of
# releases 1.1 and 1.2 are outside this build: make signoff at commit 77e8734
# rebuilds and signs them off, at commit 633c8cc releases 2.1 and 3.1, and at
# commit eb808dd releases 2.2 and 3.2.
# Outside CI
SIGNOFF_JOBS     ?= 6
SIGNOFF_PARALLEL ?= 4
SIGNOFF_FLAGS    ?=

OWN_CHECKS := scan-shift reset-xcheck power-cycle clock-tree-flat clock-tree-flat-selftest \
              flat-timing-final antenna-strict views check-views check-views-selftest
ECO_CHECKS := eco-own-checks eco-equiv eco-equiv-selftest eco-cones-selftest gated-capture \
              gated-capture-selftest check-spares-selftest stale-enable

METAL_CHECKS := metal-own-checks metal-equiv metal-equiv-selftest check-spares-metal metal-layers metal-images \
                stale-enable-on-1.1

signoff: lp-final lp-sources l64-final l64-sources
	$(MAKE) lp-power-sources
	$(MAKE) l64-power-sources
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) SCAN_STAGE=final lp-checks l64-checks signoff-lp-levels signoff-l64-levels
	$(MAKE) signoff-lp-dump signoff-l64-dump
	$(MAKE) lp-power-breakdown l64-power-breakdown
	$(MAKE) lp-abstract-check

own-checks: $(OWN_CHECKS)

eco-checks: $(ECO_CHECKS)

metal-checks: $(METAL_CHECKS)

# Release 2.3's own checks. Its abstracts are compared with the released
# ones once its hand-off views are written
lp-checks:
	$(MAKE) -k lp-own-checks gating-check gating-check-selftest lp-abstract-check-selftest check-spares-selftest-lp-corr_sw \
	  gating-check-mutants gating-check-mutants-selftest status-reset-check status-reset-check-mutants reset-xcheck-mutant power-wait-check power-wait-check-mutant \
	  lp-mutant-ports lp-mutant-ports-selftest \
	  prove-mutant-lp_start_epoch_hold-functional prove-mutant-lp_cs_rdata_tag-functional \
	  prove-mutant-lp_isolation_cfg_req_no_reset-functionalhold

signoff-levels:
	signoff run signoff/corr_sw.toml --out $(BUILD)/signoff/corr_sw -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/velour_corr.toml --out $(BUILD)/signoff/velour_corr -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco-levels: $(BUILD)/eco/corr_sw/corr_sw_eco.frozen.toml $(BUILD)/eco/velour_corr/velour_corr_eco.frozen.toml
	signoff run signoff/corr_sw_eco.toml --out $(BUILD)/signoff/corr_sw_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/velour_corr_eco.toml --out $(BUILD)/signoff/velour_corr_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-metal-levels:
	signoff run signoff/corr_sw_metal.toml --out $(BUILD)/signoff/corr_sw_metal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/velour_corr_metal.toml --out $(BUILD)/signoff/velour_corr_metal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: own-checks eco-checks metal-checks lp-checks signoff-levels signoff-eco-levels signoff-metal-levels
.PHONY: signoff
