# ============================================================================
# eco.mk
# Functional ECO of both levels on the released layouts
# ============================================================================

ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_PYTHON     ?= python3

# Release 1.1 is the first two patches. Later patches belong to later
# releases, which build their own copies of the sources
ECO_PATCHES    := eco/01_stop_bound.patch eco/02_stamp_capture.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The source trees are copied, and so is every other tree or file that a
# patch names, so that the released files stay as they are. Arguments:
# variable prefix, build folder, patches, bench runs that the patches add
define eco_source_rules

$(1)_TOUCHED    := $$(if $(3),$$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(3)))
$(1)_TREES      := $$(sort rtl model tb constraints $$(foreach file,$$($(1)_TOUCHED),$$(firstword $$(subst /, ,$$(file)))))
$(1)_TREE_FILES := $$(shell find $$($(1)_TREES) -type f 2>/dev/null)

$(2)/src.md5: $(3) $$($(1)_TREE_FILES) FORCE
	$$(call content_stamp,$$($(1)_TREES))

# The marker holds the checksums of the patched trees, so that a stage
# behind it is redone only on new content
$(2)/src/patched.md5: $(2)/src.md5
	rm -rf $(2)/src
	mkdir -p $(2)/src
	cp -r $$($(1)_TREES) $(2)/src/
	for patch in $(3); do \
	  echo "eco: $$$$patch"; \
	  patch -p1 -d $(2)/src --batch --forward --no-backup-if-mismatch < $$$$patch || exit 1; \
	done 2>&1 | tee $(2)/patch.log
	cd $(2)/src && find $$($(1)_TREES) -type f | LC_ALL=C sort | xargs md5sum > patched.md5.new
	mv $(2)/src/patched.md5.new $$@

# Design descriptions of both levels on the patched sources, for sign-off
$(2)/designs/corr_sw.json: designs/corr_sw.json $(2)/src/patched.md5 scripts/eco_design.py
	python3 scripts/eco_design.py $$< $(2)/src $$@ $(foreach run,$(4),--plusarg +test=$(run)) \
	  $$(foreach file,$$(call eco_new_files,$$(RTL_corr_sw),$(1)),--add $$(file))

$(2)/designs/design.json: design.json $(2)/src/patched.md5 scripts/eco_design.py
	python3 scripts/eco_design.py $$< $(2)/src $$@ $(foreach run,$(4),--plusarg +test=$(run)) \
	  $$(foreach file,$$(call eco_new_files,$$(RTL_velour_corr),$(1)),--add $$(file))

endef

$(eval $(call eco_source_rules,ECO,$(ECO_DIR),$(ECO_PATCHES)))

eco-src: $(ECO_SRC)/patched.md5

eco-sources: eco-src $(ECO_DIR)/designs/corr_sw.json $(ECO_DIR)/designs/design.json

# Files that a patch adds join the list of their folder. Arguments: files,
# variable prefix, source folder
eco_new_files   = $(foreach file,$(filter-out $(1),$(filter %.sv,$($(2)_TOUCHED))),$(if $(filter $(dir $(file)),$(dir $(1))),$(file)))
eco_sources     = $(addprefix $(if $(3),$(3),$(ECO_SRC))/,$(1) $(call eco_new_files,$(1),$(if $(2),$(2),ECO)))

ECO_RTL_corr_sw     := $(call eco_sources,$(RTL_corr_sw))
ECO_RTL_velour_corr := $(call eco_sources,$(RTL_velour_corr))

# ----------------------------------------------------------------------------
# Released databases and views
# ----------------------------------------------------------------------------

# The released databases are read, never rebuilt: their checksums go into
# the stamps without a rule behind them, and a missing one stops the build
define eco_stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^) $(2)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

ECO_VIEWS              := $(ECO_DIR)/corr_sw/views
ECO_LIBS_corr_sw       := $(LIBS_corr_sw)
ECO_LIBS_velour_corr   := $(subst $(PARTITION_VIEWS)/,$(ECO_VIEWS)/,$(LIBS_velour_corr))
ECO_FAST_corr_sw       := $(FAST_LIBS_corr_sw)
ECO_FAST_velour_corr   := $(subst $(PARTITION_VIEWS)/,$(ECO_VIEWS)/,$(FAST_LIBS_velour_corr))
ECO_LEFS_corr_sw       := $(LEFS_corr_sw)
ECO_LEFS_velour_corr   := $(subst $(PARTITION_VIEWS)/,$(ECO_VIEWS)/,$(LEFS_velour_corr))
ECO_GDS_corr_sw        := $(GDS_CELLS_corr_sw)
ECO_GDS_velour_corr    := $(subst $(PARTITION_VIEWS)/,$(ECO_VIEWS)/,$(GDS_CELLS_velour_corr))
ECO_AREA_velour_corr   := $(ECO_DIR)/corr_sw/final/corr_sw_area.txt
ECO_SPARES             := $(wildcard flow/spares.tcl)

# The router moves wires beside the new ones, and the partition's test-mode
# reset to the delay line, which met shift timing by 14 ps in the release,
# then missed it by about 20 ps. Both levels therefore get a shift-mode
# round ahead of the functional one
ECO_ROUNDS_corr_sw     := shift
ECO_ROUNDS_velour_corr := $(ECO_MODES_velour_corr)

# Liberty of the cones: the cells' functions
ECO_CONE_LIBS          := $(CELL_LIB_slow)

# ----------------------------------------------------------------------------
# Level template
# ----------------------------------------------------------------------------

define eco_level_rules

$(1)_ECO         := $(ECO_DIR)/$(1)
$(1)_ECO_NETLIST := $(ECO_DIR)/$(1)/synth/$(1).v
$(1)_ECO_SDC     := $(ECO_SRC)/$$(SDC_$(1))

# Synthesis of the patched sources, exactly as for the release, whose
# call had 8 threads
$$($(1)_ECO)/synth/inputs.md5 $$($(1)_ECO_NETLIST): override THREADS = 8

$$($(1)_ECO)/synth/inputs.md5: $$(ECO_SRC)/patched.md5 $$(CELL_LIB_slow) $$(SRAM_LIB_slow) $$(TECH_LEFS) \
    tools/synth.tcl tools/tools.mk FORCE
	$$(call content_stamp,$$(SYNTH) $$(BLACKBOX_$(1)) $$(ECO_RTL_$(1)))

$$($(1)_ECO_NETLIST): $$($(1)_ECO)/synth/inputs.md5
	$$(SYNTH) top $(1) netlist $$@ sdc $$($(1)_ECO_SDC) stages $$(@D)/stages \
	  blackbox "$$(BLACKBOX_$(1))" libs "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" lefs "$$(TECH_LEFS)" files "$$(ECO_RTL_$(1))" \
	  2>&1 | tee $$(@D)/synth.log

eco-synth-$(1): $$($(1)_ECO_NETLIST)

$(1)_RELEASE     := $$($(1)_DIR)/final/$(1).odb
$(1)_ECO_STAGE   := FLOW_SETTINGS=flow/$(1).tcl LIB_FILES="$$(ECO_LIBS_$(1))" FAST_LIB_FILES="$$(ECO_FAST_$(1))" \
                    LEF_FILES="$$(ECO_LEFS_$(1))" SDC_FILE=$$($(1)_ECO_SDC)
$(1)_ECO_SDC_ALL := $$(addprefix $$(ECO_SRC)/,$$(SDC_ALL_$(1)))

# Cells and nets of the released layout
$$($(1)_ECO)/cones/layout.md5: flow/eco_dump.tcl FORCE
	$$(call eco_stamp,,$$($(1)_RELEASE))

$$($(1)_ECO)/cones/$(1)_layout.txt: $$($(1)_ECO)/cones/layout.md5
	STAGE_IN=$$($(1)_RELEASE) DUMP_FILE=$$@ $$(PNR) flow/eco_dump.tcl 2>&1 | tee $$(@D)/dump.log

# Changed cones between the released and the patched netlist
$$($(1)_ECO)/cones/cones.md5: $$($(1)_ECO_NETLIST) $$($(1)_ECO)/cones/$(1)_layout.txt scripts/eco_cones.py \
    $$(ECO_CONE_LIBS) FORCE
	$$(call eco_stamp,,$$($(1)_NETLIST))

$$($(1)_ECO)/cones/$(1)_patch.tcl: $$($(1)_ECO)/cones/cones.md5
	$$(ECO_PYTHON) scripts/eco_cones.py --old $$($(1)_NETLIST) --new $$($(1)_ECO_NETLIST) \
	  --layout $$($(1)_ECO)/cones/$(1)_layout.txt --liberty $$(ECO_CONE_LIBS) \
	  --patch $$@ --report $$(@D)/$(1)_cones.rpt 2>&1 | tee $$(@D)/cones.log

eco-cones-$(1): $$($(1)_ECO)/cones/$(1)_patch.tcl

# Patch, placement and routing on the released database
$$($(1)_ECO)/change/change.md5: $$($(1)_ECO)/cones/$(1)_patch.tcl $$(STAGE_COMMON) $$($(1)_ECO_SDC_ALL) flow/$(1).tcl \
    flow/eco_change.tcl flow/eco_common.tcl $$(ECO_SPARES) $$(ECO_LIBS_$(1)) $$(ECO_FAST_$(1)) FORCE
	$$(call eco_stamp,,$$($(1)_RELEASE) $$(foreach corner,slow fast,$$($(1)_DIR)/final/$(1)_$$(corner).spef))

$$($(1)_ECO)/change/$(1)_change.odb: $$($(1)_ECO)/change/change.md5
	$$($(1)_ECO_STAGE) STAGE_IN=$$($(1)_RELEASE) RELEASE_SPEF=$$($(1)_DIR)/final/$(1).spef \
	  ECO_PATCH=$$($(1)_ECO)/cones/$(1)_patch.tcl RESULT_DIR=$$(@D) \
	  $$(PNR) flow/eco_change.tcl 2>&1 | tee $$(@D)/change.log

eco-change-$(1): $$($(1)_ECO)/change/$(1)_change.odb

# Timing and electrical repairs on extracted wires, first in each mode of
# ECO_ROUNDS. Unlike the release's ECO stage these keep the unchanged cells
# and the fill in place
$$($(1)_ECO)/repair/repair.md5: $$($(1)_ECO)/change/$(1)_change.odb $$(STAGE_COMMON) $$($(1)_ECO_SDC_ALL) flow/$(1).tcl \
    flow/eco_repair.tcl flow/eco_common.tcl $$(ECO_LIBS_$(1)) $$(ECO_FAST_$(1)) FORCE
	$$(call content_stamp,$$(ECO_ROUNDS_$(1)))

$$($(1)_ECO)/repair/$(1)_repair.odb: $$($(1)_ECO)/repair/repair.md5
	stage_in=$$($(1)_ECO)/change/$(1)_change.odb; \
	for mode in $$(ECO_ROUNDS_$(1)); do \
	  $$($(1)_ECO_STAGE) SDC_FILE=$$(ECO_SRC)/constraints/$(1)_$$$$mode.sdc STAGE_IN=$$$$stage_in RESULT_DIR=$$(@D)/$$$$mode \
	    $$(PNR) flow/eco_repair.tcl 2>&1 | tee $$(@D)/repair_$$$$mode.log || exit 1; \
	  stage_in=$$(@D)/$$$$mode/$(1)_repair.odb; \
	done; \
	$$($(1)_ECO_STAGE) STAGE_IN=$$$$stage_in RESULT_DIR=$$(@D) \
	  $$(PNR) flow/eco_repair.tcl 2>&1 | tee $$(@D)/repair.log

# Final database, DEF, netlist and extracted timing
$$($(1)_ECO)/final/final.md5: $$($(1)_ECO)/repair/$(1)_repair.odb $$(STAGE_COMMON) $$($(1)_ECO_SDC_ALL) flow/$(1).tcl flow/finish.tcl \
    $$(ECO_AREA_$(1)) $$(ECO_LIBS_$(1)) $$(ECO_FAST_$(1)) FORCE
	$$(call content_stamp,)

$$($(1)_ECO)/final/$(1).odb: $$($(1)_ECO)/final/final.md5
	$$($(1)_ECO_STAGE) $$(if $$(ECO_AREA_$(1)),PARTITION_AREA=$$(ECO_AREA_$(1))) \
	  STAGE_IN=$$($(1)_ECO)/repair/$(1)_repair.odb RESULT_DIR=$$(@D) \
	  $$(PNR) flow/finish.tcl 2>&1 | tee $$(@D)/final.log

# GDS
$$($(1)_ECO)/final/$(1).gds: $$($(1)_ECO)/final/$(1).odb flow/gds.py $$(ECO_GDS_$(1))
	$$(KLAYOUT_PYTHON) flow/gds.py --def $$($(1)_ECO)/final/$(1).def --tech $$(PLATFORM_DIR)/sg13g2.lyt \
	  --lefs $$(abspath $$(ECO_LEFS_$(1))) --cells $$(ECO_GDS_$(1)) \
	  --output $$@ 2>&1 | tee $$(@D)/gds.log

# Slack in each mode at both corners, from the final extraction
$(1)_ECO_MODES := $$(patsubst $(1)_%.sdc,%,$$(filter $(1)_func.sdc $(1)_shift.sdc,$$(notdir $$(SDC_ALL_$(1)))))

$$($(1)_ECO)/final/$(1)_timing_%_figures.txt: $$($(1)_ECO)/final/$(1).odb flow/eco_timing.tcl
	$$($(1)_ECO_STAGE) SDC_FILE=$$(ECO_SRC)/constraints/$(1)_$$*.sdc MODE=$$* STAGE_IN=$$< \
	  SPEF_FILE=$$($(1)_ECO)/final/$(1).spef RESULT_DIR=$$(@D) \
	  $$(PNR) flow/eco_timing.tcl 2>&1 | tee $$(@D)/timing_$$*.log

# The same before routing, on the change stage's placed database
$$($(1)_ECO)/change/placed/$(1)_timing_%_figures.txt: $$($(1)_ECO)/change/$(1)_change.odb flow/eco_timing.tcl
	@mkdir -p $$(@D)
	$$($(1)_ECO_STAGE) SDC_FILE=$$(ECO_SRC)/constraints/$(1)_$$*.sdc MODE=$$* STAGE_IN=$$($(1)_ECO)/change/$(1)_placed.odb \
	  ESTIMATE=1 SPEF_FILE=$$($(1)_ECO)/change/$(1)_released.spef RESULT_DIR=$$(@D) \
	  $$(PNR) flow/eco_timing.tcl 2>&1 | tee $$(@D)/timing_$$*.log

eco-timing-placed-$(1): $$(foreach mode,$$($(1)_ECO_MODES),$$($(1)_ECO)/change/placed/$(1)_timing_$$(mode)_figures.txt)

# Figures against the released DEF, with those of every stage
$(1)_ECO_FIGURES := $$($(1)_ECO)/change/$(1)_change_figures.txt \
                    $$(foreach mode,$$(ECO_ROUNDS_$(1)),$$($(1)_ECO)/repair/$$(mode)/$(1)_repair_figures.txt) \
                    $$($(1)_ECO)/repair/$(1)_repair_figures.txt \
                    $$($(1)_ECO)/final/$(1)_final_figures.txt \
                    $$(foreach mode,$$($(1)_ECO_MODES),$$($(1)_ECO)/final/$(1)_timing_$$(mode)_figures.txt)

$$($(1)_ECO)/final/$(1)_eco_report.txt: $$($(1)_ECO)/final/$(1).odb $$($(1)_ECO_FIGURES) scripts/eco_compare.py
	$$(ECO_PYTHON) scripts/eco_compare.py --release $$($(1)_DIR)/final/$(1).def --eco $$($(1)_ECO)/final/$(1).def \
	  --cones $$($(1)_ECO)/cones/$(1)_cones.rpt --figures $$($(1)_ECO_FIGURES) --output $$@

eco-final-$(1): $$($(1)_ECO)/final/$(1).gds $$($(1)_ECO)/final/$(1)_eco_report.txt

.PHONY: eco-synth-$(1) eco-cones-$(1) eco-change-$(1) eco-timing-placed-$(1) eco-final-$(1)

endef

$(eval $(call eco_level_rules,corr_sw))
$(eval $(call eco_level_rules,velour_corr))

eco-synth: eco-synth-corr_sw eco-synth-velour_corr

.PHONY: eco-src eco-synth

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# As for the release: one session a corner, from constraints without a
# driving cell
ECO_PARTITION  := $(ECO_DIR)/corr_sw/final/corr_sw.odb
ECO_VIEW_SDC   := $(patsubst constraints/%,$(ECO_VIEWS)/sdc/%,$(SDC_ALL_corr_sw))
ECO_VIEW_STAGE := SDC_FILE=$(ECO_VIEWS)/sdc/$(notdir $(SDC_corr_sw)) STAGE_IN=$(ECO_PARTITION) RESULT_DIR=$(ECO_VIEWS)

$(ECO_VIEWS)/sdc/%.sdc: $(ECO_SRC)/patched.md5
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $(ECO_SRC)/constraints/$*.sdc > $@

$(ECO_VIEWS)/corr_sw.lef: $(ECO_PARTITION) flow/views.tcl $(ECO_VIEW_SDC)
	$(corr_sw_STAGE) $(ECO_VIEW_STAGE) VIEW=lef $(PNR) flow/views.tcl 2>&1 | tee $(@D)/lef.log

define eco_view_rule
$(ECO_VIEWS)/corr_sw_$(1).lib: $(ECO_PARTITION) flow/views.tcl $(ECO_VIEW_SDC)
	FLOW_SETTINGS=flow/corr_sw.tcl LIB_FILES="$$(CELL_LIB_$(1)) $$(SRAM_LIB_$(1))" $$(ECO_VIEW_STAGE) VIEW=$(1) \
	  $$(PNR) flow/views.tcl 2>&1 | tee $$(@D)/$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view_rule,$(corner))))

$(ECO_VIEWS)/corr_sw.gds: $(ECO_DIR)/corr_sw/final/corr_sw.gds
	cp $< $@

# The top's database holds the released abstract, so a new one may differ
# from it only in its pins' antenna values and in its obstructions. The top
# keeps a diode beside every partition pin, whatever those values say
ECO_LEF_SHAPES = grep -v '^ *ANTENNA' $(1) | sed '/^  OBS/,$$d'

$(ECO_VIEWS)/corr_sw_lef.rpt: $(ECO_VIEWS)/corr_sw.lef
	@{ echo "# generated by flow/eco.mk"; \
	  if cmp -s $(PARTITION_VIEWS)/corr_sw.lef $<; then \
	    echo "the ECO partition's LEF equals the released one"; \
	  elif cmp -s <($(call ECO_LEF_SHAPES,$(PARTITION_VIEWS)/corr_sw.lef)) <($(call ECO_LEF_SHAPES,$<)); then \
	    echo "the ECO partition's LEF differs from the released one in antenna values or obstructions only:"; \
	    diff $(PARTITION_VIEWS)/corr_sw.lef $< | head -60 || true; \
	  else \
	    echo "the ECO partition's LEF differs from the released one in its outline or pins:"; \
	    diff $(PARTITION_VIEWS)/corr_sw.lef $< | head -40 || true; \
	    exit 1; \
	  fi; } > $@.new
	mv $@.new $@
	cat $@

eco-views: $(ECO_VIEWS)/corr_sw.lef $(ECO_VIEWS)/corr_sw_lef.rpt $(ECO_VIEWS)/corr_sw.gds \
  $(foreach corner,$(CORNERS),$(ECO_VIEWS)/corr_sw_$(corner).lib)

$(ECO_DIR)/velour_corr/change/change.md5: $(ECO_VIEWS)/corr_sw_lef.rpt

# ----------------------------------------------------------------------------
# Equivalence of the ECO partition
# ----------------------------------------------------------------------------

# The final netlist against the synthesized netlist of the patched sources
eco-equiv: $(ECO_DIR)/corr_sw/final/corr_sw.odb $(corr_sw_ECO_NETLIST)
	EQUIVALENCE_REFERENCE=$(corr_sw_ECO_NETLIST) EQUIVALENCE_NETLIST=$(ECO_DIR)/corr_sw/final/corr_sw.v \
	  $(EQUIVALENCE) corr_sw $(ECO_DIR)/corr_sw "$(ECO_RTL_corr_sw)" "$(CELL_LIB_slow) $(SRAM_LIB_slow)" "$(BLACKBOX_corr_sw)"

# The check must fail the released netlist, which lacks the patch, as not
# equivalent (exit 1) rather than on its setup
eco-equiv-selftest: $(corr_sw_ECO_NETLIST)
	@mkdir -p $(ECO_DIR)/selftest
	status=0; \
	EQUIVALENCE_REFERENCE=$(corr_sw_ECO_NETLIST) EQUIVALENCE_NETLIST=$(corr_sw_DIR)/final/corr_sw.v \
	  EQUIVALENCE_WORK=$(ECO_DIR)/selftest/equivalence \
	  $(EQUIVALENCE) corr_sw $(ECO_DIR)/corr_sw "$(ECO_RTL_corr_sw)" "$(CELL_LIB_slow) $(SRAM_LIB_slow)" "$(BLACKBOX_corr_sw)" \
	  > $(ECO_DIR)/selftest/equiv.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  tail -5 $(ECO_DIR)/selftest/equiv.log; echo "FAIL equivalence selftest: exit $$status on the released netlist"; exit 1; \
	fi
	@echo "PASS equivalence selftest: the released netlist is not equivalent to the patched sources"

# The cone patch must stop on a register that the release lacks: one of
# the sequencer's state flops under a new name
eco-cones-selftest: $(corr_sw_ECO_NETLIST) $(ECO_DIR)/corr_sw/cones/corr_sw_layout.txt scripts/eco_cones.py
	@mkdir -p $(ECO_DIR)/selftest
	sed 's/\\u_sequencer\.state\[0\]\$$_DFFE_PN0P_ /\\u_sequencer.state_added[0]$$_DFFE_PN0P_ /' \
	  $(corr_sw_ECO_NETLIST) > $(ECO_DIR)/selftest/corr_sw_added.v
	if $(ECO_PYTHON) scripts/eco_cones.py --old $(corr_sw_NETLIST) --new $(ECO_DIR)/selftest/corr_sw_added.v \
	    --layout $(ECO_DIR)/corr_sw/cones/corr_sw_layout.txt --liberty $(ECO_CONE_LIBS) \
	    --patch $(ECO_DIR)/selftest/patch.tcl --report $(ECO_DIR)/selftest/cones.rpt > $(ECO_DIR)/selftest/cones.log 2>&1; then \
	  echo "FAIL cone selftest: a new register passed"; exit 1; \
	fi
	grep -q "new registers" $(ECO_DIR)/selftest/cones.log
	grep -F "u_sequencer.state_added[0]" $(ECO_DIR)/selftest/cones.rpt
	@echo "PASS cone selftest: a new register stops the patch"

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

# The partition first, then its views, then the top
eco-final: eco-final-corr_sw eco-views eco-final-velour_corr

.PHONY: eco-src eco-sources eco-views eco-equiv eco-equiv-selftest eco-cones-selftest eco-final

# ----------------------------------------------------------------------------
# Frozen tables
# ----------------------------------------------------------------------------

# Each level's ECO keeps release 1.0's placement, pins and outline, but for
# the cells it removed or resized, which its table lists. make eco-frozen
# writes the tables into signoff/, and sign-off holds the committed ones to
# those built here
define eco_frozen_rule
$(ECO_DIR)/$(1)/$(1)_eco.frozen.toml: $(ECO_DIR)/$(1)/final/$(1)_eco_report.txt scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --level $(1) --start $($(1)_DIR)/final/$(1).def \
	  --swept $(ECO_DIR)/$(1)/change/$(1)_swept.txt --report $$< --output $$@
endef
$(foreach level,corr_sw velour_corr,$(eval $(call eco_frozen_rule,$(level))))

eco-frozen: $(ECO_DIR)/corr_sw/corr_sw_eco.frozen.toml $(ECO_DIR)/velour_corr/velour_corr_eco.frozen.toml
	cp $(ECO_DIR)/corr_sw/corr_sw_eco.frozen.toml signoff/corr_sw_eco.frozen.toml
	cp $(ECO_DIR)/velour_corr/velour_corr_eco.frozen.toml signoff/velour_corr_eco.frozen.toml

.PHONY: eco-frozen

# ----------------------------------------------------------------------------
# Own checks on the ECO's layouts
# ----------------------------------------------------------------------------

# The checks of release 1.0, pointed at the ECO's final files and patched
# sources, with their results under build/eco
ECO_CHECK_VARS := CHECK_FINAL_corr_sw=$(ECO_DIR)/corr_sw/final CHECK_FINAL_velour_corr=$(ECO_DIR)/velour_corr/final \
                  CHECKS_DIR=$(ECO_DIR)/checks FLAT_DIR=$(ECO_DIR)/flat FLAT_CLOCK_DIR=$(ECO_DIR)/flat \
                  STRICT_DIR=$(ECO_DIR)/antenna_strict SCAN_STAGE=final \
                  HANDOFF_PARTITION_DIR=$(ECO_DIR)/corr_sw HANDOFF_TOP_DIR=$(ECO_DIR)/velour_corr \
                  HANDOFF_VIEWS_DIR=$(ECO_DIR)/views
ECO_OWN_CHECKS := scan-shift power-cycle clock-tree-flat flat-timing-final antenna-strict views check-views \
                  check-spares reset-xcheck

eco-own-checks: eco-final eco-sources
	$(MAKE) -k $(ECO_CHECK_VARS) RESET_RTL="$(ECO_RTL_velour_corr)" $(ECO_OWN_CHECKS)

.PHONY: eco-own-checks

# Hand-off views of release 1.1, written from the ECO's final databases
eco-handoff: eco-final
	$(MAKE) $(ECO_CHECK_VARS) views check-views

.PHONY: eco-handoff

# The partition's module of release 1.1's joined netlist as SPICE, for LVS of
# the merged GDS (signoff/velour_corr_eco_joined_lvs.toml)
eco-joined-spice: eco-final
	$(MAKE) $(ECO_CHECK_VARS) joined-spice

.PHONY: eco-joined-spice
