# ============================================================================
# handoff.mk
# Hand-off views of the whole block and their read-back
# ============================================================================

# Final databases of both levels and the partition's views, and the folder
# of the views. A release built from other folders names them on the
# command line, and its work folder sits beside its views
HANDOFF_PARTITION_DIR ?= $(BUILD)/corr_sw
HANDOFF_TOP_DIR       ?= $(BUILD)/velour_corr
HANDOFF_VIEWS_DIR     ?= $(BUILD)/views

VIEWS_DIR        := $(patsubst %/,%,$(HANDOFF_VIEWS_DIR))
HANDOFF_WORK     := $(dir $(VIEWS_DIR))handoff
HANDOFF_TOP      := $(HANDOFF_TOP_DIR)/final
HANDOFF_SW       := $(HANDOFF_PARTITION_DIR)/final
HANDOFF_SW_VIEWS := $(HANDOFF_PARTITION_DIR)/views
HANDOFF_LEFS     := $(TECH_LEFS) $(SRAM_LEFS) $(HANDOFF_SW_VIEWS)/corr_sw.lef
HANDOFF_MODES    := func aon shift
comma            := ,

HANDOFF_SDC_FILES := $(foreach m,$(HANDOFF_MODES),$(foreach c,$(CORNERS),$(VIEWS_DIR)/sdc/velour_corr_$(m)_$(c).sdc))

VIEW_FILES := $(VIEWS_DIR)/velour_corr.gds \
              $(VIEWS_DIR)/velour_corr.lef \
              $(VIEWS_DIR)/velour_corr_taps.rpt \
              $(foreach c,$(CORNERS),$(VIEWS_DIR)/velour_corr_$(c).lib) \
              $(VIEWS_DIR)/velour_corr.v \
              $(VIEWS_DIR)/velour_corr_pg.v \
              $(foreach c,$(CORNERS),$(VIEWS_DIR)/spef/velour_corr_$(c).spef $(VIEWS_DIR)/spef/corr_sw_$(c).spef) \
              $(HANDOFF_SDC_FILES) \
              $(VIEWS_DIR)/upf/velour_corr.upf \
              $(VIEWS_DIR)/upf/corr_sw.upf

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# The top's GDS already holds the partition's and the SRAMs' layouts
$(VIEWS_DIR)/velour_corr.gds: $(HANDOFF_TOP)/velour_corr.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/spef/%.spef: $(HANDOFF_TOP)/velour_corr.odb $(HANDOFF_SW)/corr_sw.odb
	@mkdir -p $(@D)
	cp $(if $(filter velour_corr_%,$*),$(HANDOFF_TOP),$(HANDOFF_SW))/$*.spef $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Flat timing of both routed levels, one corner a session. The scan ports'
# arcs come from a second session in shift mode
HANDOFF_NETLISTS := $(HANDOFF_SW)/corr_sw.v $(HANDOFF_TOP)/velour_corr.v
handoff_spefs     = . $(HANDOFF_TOP)/velour_corr_$(1).spef u_sw $(HANDOFF_SW)/corr_sw_$(1).spef
LIBERTY_MODES    := func constraints/velour_corr_flat.sdc shift constraints/velour_corr_flat_shift.sdc

liberty_session = FLOW_SETTINGS=flow/velour_corr.tcl CORNER=$(1) TOP=velour_corr PARTITION_INSTANCE=u_sw \
  LIBERTY_FILE=$(HANDOFF_WORK)/liberty/velour_corr_$(1).lib LIB_FILES="$(CELL_LIB_$(1)) $(SRAM_LIB_$(1))" \
  NETLISTS="$(HANDOFF_NETLISTS)" SPEF_FILES="$(call handoff_spefs,$(1))" MODEL_MODE=$(2) SDC_FILE=$(3) \
  $(PNR) flow/block_liberty.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/liberty_$(1)_$(2).log

define liberty_rule
$(VIEWS_DIR)/velour_corr_$(1).lib: $(HANDOFF_TOP)/velour_corr.odb $(HANDOFF_SW)/corr_sw.odb flow/block_liberty.tcl $(FLAT_SDC)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/liberty
	$$(call liberty_session,$(1),func,constraints/velour_corr_flat.sdc)
	$$(call liberty_session,$(1),shift,constraints/velour_corr_flat_shift.sdc)
	cp $(HANDOFF_WORK)/liberty/velour_corr_$(1).lib $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call liberty_rule,$(corner))))

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# The supply pins are the sign-off source points on the TopMetal2 straps
HANDOFF_SOURCES := signoff/velour_corr.sources.toml
KIT_TECH_LEF    := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_CELL_LEFS := $(filter-out %_tech.lef,$(HANDOFF_LEFS))

$(VIEWS_DIR)/velour_corr.lef: $(HANDOFF_TOP)/velour_corr.odb flow/block_views.tcl flow/read_sources.tcl $(HANDOFF_SOURCES)
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	FLOW_SETTINGS=flow/velour_corr.tcl STAGE_IN=$< RESULT_DIR=$(@D) VIEW=lef SOURCES_FILE=$(HANDOFF_SOURCES) \
	  $(PNR) flow/block_views.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/lef.log

$(VIEWS_DIR)/velour_corr_taps.rpt: $(VIEWS_DIR)/velour_corr.lef ;

# One supply netlist a level, joined below
HANDOFF_FINAL_corr_sw     := $(HANDOFF_SW)
HANDOFF_FINAL_velour_corr := $(HANDOFF_TOP)

define level_netlist_rule
$(HANDOFF_WORK)/$(1)_level_pg.v: $$(HANDOFF_FINAL_$(1))/$(1).odb flow/block_views.tcl
	@mkdir -p $$(@D)/logs
	FLOW_SETTINGS=flow/$(1).tcl STAGE_IN=$$< RESULT_DIR=$$(@D) VIEW=verilog \
	  $$(PNR) flow/block_views.tcl 2>&1 | tee $$(@D)/logs/$(1)_pg.log
endef
$(foreach level,corr_sw velour_corr,$(eval $(call level_netlist_rule,$(level))))

$(VIEWS_DIR)/velour_corr.v: $(HANDOFF_SW)/corr_sw.v $(HANDOFF_TOP)/velour_corr.v flow/block_netlists.py
	@mkdir -p $(@D)
	python3 flow/block_netlists.py join --out $@ --title "Hierarchical final netlist of the block" $(filter %.v,$^)

$(VIEWS_DIR)/velour_corr_pg.v: $(HANDOFF_WORK)/corr_sw_level_pg.v $(HANDOFF_WORK)/velour_corr_level_pg.v flow/block_netlists.py
	@mkdir -p $(@D)
	python3 flow/block_netlists.py join --out $@ --title "Final netlist of the block with supply connections" $(filter %.v,$^)

# The partition's module of the joined netlist as SPICE, so that LVS of the
# merged GDS holds the partition's content to it
JOINED_CDL := $(KIT)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
              $(foreach t,$(SRAM_TYPES),$(KIT)/sg13g2_sram/cdl/$(call SRAM_NAME,$(t)).cdl)

$(HANDOFF_WORK)/corr_sw_pg.spice: $(VIEWS_DIR)/velour_corr_pg.v scripts/netlist_spice.py
	python3 scripts/netlist_spice.py --netlist $< --module corr_sw --cdl $(JOINED_CDL) \
	  --black-box $(foreach t,$(SRAM_TYPES),$(call SRAM_NAME,$(t))) --out $@

joined-spice: $(HANDOFF_WORK)/corr_sw_pg.spice

.PHONY: joined-spice

# ----------------------------------------------------------------------------
# Constraints and power intent
# ----------------------------------------------------------------------------

# Port budgets of each mode, moved from the clock arrival at the register
# that the block's budgets count from to the clock edge at its port, one file
# and one session a corner, as sign-off names that register corner by corner.
# The arrivals come from flat timing of both routed levels, as the timing
# models do
handoff_corner_inputs = LIB_FILES_$(1)="$(CELL_LIB_$(1)) $(SRAM_LIB_$(1))" SPEF_FILES_$(1)="$(call handoff_spefs,$(1))"

define handoff_sdc_rule
$(VIEWS_DIR)/sdc/velour_corr_%_$(1).sdc: constraints/velour_corr_%.sdc $(SDC_ALL_velour_corr) \
    scripts/handoff_sdc.tcl $(HANDOFF_TOP)/velour_corr.odb $(HANDOFF_SW)/corr_sw.odb
	@mkdir -p $(VIEWS_DIR)/sdc $(HANDOFF_WORK)/logs
	TOP=velour_corr HANDOFF_MODE=$$* HANDOFF_SDC_IN=$$< HANDOFF_SDC_DIR=$(VIEWS_DIR)/sdc NETLISTS="$$(HANDOFF_NETLISTS)" \
	  CORNERS="$(1)" $$(call handoff_corner_inputs,$(1)) \
	  $$(PNR) scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/sdc_$$*_$(1).log
endef
$(foreach c,$(CORNERS),$(eval $(call handoff_sdc_rule,$(c))))

$(VIEWS_DIR)/upf/%.upf: upf/%.upf
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Picture of the whole block
# ----------------------------------------------------------------------------

# Drawn from the merged GDS, so that the partition shows its content rather
# than its abstract
BLOCK_IMAGE := $(HANDOFF_TOP)/velour_corr_block.png

$(BLOCK_IMAGE): $(HANDOFF_TOP)/velour_corr.gds scripts/block_image.py
	$(KLAYOUT_PYTHON) scripts/block_image.py --gds $< \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --output $@ 2>&1 | tee $(@D)/block_image.log

image-block: $(BLOCK_IMAGE)

.PHONY: image-block

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

# The list of views with their checksums, from the commit they came from.
# Constraint files that the list no longer holds are removed first, so that
# the folder holds exactly what the MANIFEST lists
$(VIEWS_DIR)/MANIFEST: $(VIEW_FILES)
	rm -f $(filter-out $(HANDOFF_SDC_FILES),$(wildcard $(VIEWS_DIR)/sdc/*.sdc))
	{ echo "# Hand-off views of velour_corr, written by make views"; \
	  echo "# commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')"; \
	  cd $(VIEWS_DIR) && md5sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES)); } > $@

views: $(VIEWS_DIR)/MANIFEST

.PHONY: views

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Loads the abstract and each timing model, and holds their supply pins to
# the power intent and their signal pins to the netlist
check_views = VIEWS_DIR=$(1) DESIGN=velour_corr UPF_FILE=upf/velour_corr.upf \
  NETLIST=velour_corr.v POWER_NETLIST=velour_corr_pg.v LEF=velour_corr.lef \
  TECH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef" SUPPLY_LAYER=TopMetal2 TAPS="VDD_SW 6 VSS 6 VDD_AO 4" \
  CORNERS="$(CORNERS)" $(OPENROAD_RUN) scripts/check_views.tcl

check-views-readback: views scripts/check_views.tcl
	$(call check_views,$(VIEWS_DIR)) 2>&1 | tee $(HANDOFF_WORK)/logs/check_views.log
	grep -q '^PASS views read back' $(HANDOFF_WORK)/logs/check_views.log

# Failing case: the abstract and every timing model with VDD_SW left out
VIEWS_BAD := $(BUILD)/selftest/views_without_vdd_sw

check-views-readback-selftest: views scripts/check_views.tcl scripts/drop_supply.py
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/upf
	cp $(VIEWS_DIR)/velour_corr.v $(VIEWS_DIR)/velour_corr_pg.v $(VIEWS_BAD)/
	cp $(VIEWS_DIR)/upf/*.upf $(VIEWS_BAD)/upf/
	python3 scripts/drop_supply.py --supply VDD_SW --input $(VIEWS_DIR)/velour_corr.lef --output $(VIEWS_BAD)/velour_corr.lef
	for corner in $(CORNERS); do \
	  python3 scripts/drop_supply.py --supply VDD_SW --input $(VIEWS_DIR)/velour_corr_$$corner.lib \
	    --output $(VIEWS_BAD)/velour_corr_$$corner.lib || exit 1; \
	done
	if $(call check_views,$(VIEWS_BAD)) > $(VIEWS_BAD)/check_views.log 2>&1; then \
	  cat $(VIEWS_BAD)/check_views.log; echo "view check passed views without VDD_SW"; exit 1; \
	fi
	grep '^FAIL' $(VIEWS_BAD)/check_views.log
	grep -q '^FAIL views: supply pins of velour_corr.lef against the power intent: 1 missing (VDD_SW)' $(VIEWS_BAD)/check_views.log
	for corner in $(CORNERS); do \
	  grep -q "^FAIL views: supply pins of velour_corr_$$corner.lib against the power intent: 1 missing (VDD_SW)" \
	    $(VIEWS_BAD)/check_views.log || exit 1; \
	done
	@echo "view check failed the views without VDD_SW, as it must"

.PHONY: check-views-readback check-views-readback-selftest

# The abstract against the routed top and the source points, and both
# netlists against the final layouts, every supply pin included
BLOCK_LEVELS = --top velour_corr --level corr_sw=$(HANDOFF_SW)/corr_sw.def --level velour_corr=$(HANDOFF_TOP)/velour_corr.def

check_block_lef = TECH_LEF=$(KIT_TECH_LEF) BLOCK_LEF=$(1)/velour_corr.lef LEF_FILES="$(HANDOFF_LEFS)" \
  DEF_FILE=$(HANDOFF_TOP)/velour_corr.def SOURCES_FILE=$(HANDOFF_SOURCES) $(OPENROAD_RUN) flow/check_block_lef.tcl

check_pg_netlist = python3 flow/block_netlists.py check --netlist $(1)/velour_corr_pg.v $(BLOCK_LEVELS) --leave-out 'sg13g2_fill_*' \
  --supplies --supply corr_sw:VDD_SW:VSS --supply velour_corr:VDD_AO:VSS --lef $(HANDOFF_CELL_LEFS)

check-block-views: views flow/check_block_lef.tcl flow/block_netlists.py
	$(call check_block_lef,$(VIEWS_DIR)) 2>&1 | tee $(HANDOFF_WORK)/logs/check_lef.log
	! grep -q '^FAIL' $(HANDOFF_WORK)/logs/check_lef.log
	python3 flow/block_netlists.py check --netlist $(VIEWS_DIR)/velour_corr.v $(BLOCK_LEVELS) | tee $(HANDOFF_WORK)/logs/check_netlist.log
	$(call check_pg_netlist,$(VIEWS_DIR)) | tee $(HANDOFF_WORK)/logs/check_pg.log

# Failing case: a moved tap, a missing pin, a closed TopMetal2, and a
# netlist with wrong and open supplies and a lost instance
BLOCK_BAD := $(BUILD)/selftest/block_views

check-block-views-selftest: views flow/check_block_lef.tcl flow/block_netlists.py tests/cases/block_views_bad/break_views.py
	rm -rf $(BLOCK_BAD)
	python3 tests/cases/block_views_bad/break_views.py --lef $(VIEWS_DIR)/velour_corr.lef \
	  --netlist $(VIEWS_DIR)/velour_corr_pg.v --out $(BLOCK_BAD)
	if $(call check_block_lef,$(BLOCK_BAD)) > $(BLOCK_BAD)/check_lef.log 2>&1; then \
	  echo "abstract check passed a broken abstract"; exit 1; \
	fi
	grep '^FAIL' $(BLOCK_BAD)/check_lef.log
	! grep -q '^PASS' $(BLOCK_BAD)/check_lef.log
	grep -q 'FAIL block abstract: port scan_out\[9\] of the routed top has no pin' $(BLOCK_BAD)/check_lef.log
	grep -q 'FAIL block abstract: port 2 of VDD_AO at .* is on no source point' $(BLOCK_BAD)/check_lef.log
	grep -q 'FAIL block abstract: the TopMetal2 obstruction comes within 2.0 um of a tap' $(BLOCK_BAD)/check_lef.log
	if $(call check_pg_netlist,$(BLOCK_BAD)) > $(BLOCK_BAD)/check_pg.log 2>&1; then \
	  echo "supply netlist check passed a broken netlist"; exit 1; \
	fi
	grep '^FAIL' $(BLOCK_BAD)/check_pg.log
	! grep -q '^PASS' $(BLOCK_BAD)/check_pg.log
	grep -q 'corr_sw: 1 instances lost' $(BLOCK_BAD)/check_pg.log
	grep -q 'supply pin VDD is on VDD_SW, not VDD_AO' $(BLOCK_BAD)/check_pg.log
	grep -q 'supply pin VSS! is unconnected' $(BLOCK_BAD)/check_pg.log
	grep -q 'u_sw (corr_sw) supply pin VDD_SW is on VDD_AO, not VDD_SW' $(BLOCK_BAD)/check_pg.log
	@echo "abstract and netlist checks failed the broken copies, as they must"

.PHONY: check-block-views check-block-views-selftest

# Each module of the joined netlist against its level's final DEF, pin by
# pin and supplies included. It stands in for LVS of the merged GDS against
# the joined netlist, whose extractor cannot read the flattened partition in
# time
check_joined = python3 scripts/check_joined.py --netlist $(1) --level corr_sw=$(2) --level velour_corr=$(3) \
  --leave-out 'sg13g2_fill_*' --lef $(HANDOFF_CELL_LEFS)

check-joined: $(VIEWS_DIR)/velour_corr_pg.v scripts/check_joined.py scripts/netlist_spice.py
	@mkdir -p $(HANDOFF_WORK)/logs
	$(call check_joined,$<,$(HANDOFF_SW)/corr_sw.def,$(HANDOFF_TOP)/velour_corr.def) | tee $(HANDOFF_WORK)/logs/check_joined.log

# Failing cases: two pins swapped in the partition, a buffer taken out of
# the top, a missing DEF and a top DEF cut off inside its nets
JOINED_BAD := $(BUILD)/selftest/joined

define joined_expect_failure
	if $(call check_joined,$(2),$(3),$(4)) > $(JOINED_BAD)/$(1).log 2>&1; then \
	  cat $(JOINED_BAD)/$(1).log; echo "joined netlist check passed the bad case $(1)"; exit 1; \
	fi
	grep '^FAIL' $(JOINED_BAD)/$(1).log
	! grep -q '^PASS all' $(JOINED_BAD)/$(1).log
endef

check-joined-selftest: $(VIEWS_DIR)/velour_corr_pg.v scripts/check_joined.py scripts/netlist_spice.py \
    tests/cases/joined_bad/break_joined.py
	rm -rf $(JOINED_BAD)
	mkdir -p $(JOINED_BAD)
	python3 tests/cases/joined_bad/break_joined.py --netlist $< --out $(JOINED_BAD) | tee $(JOINED_BAD)/break.log
	$(call joined_expect_failure,swapped_pins,$(JOINED_BAD)/swapped_pins.v,$(HANDOFF_SW)/corr_sw.def,$(HANDOFF_TOP)/velour_corr.def)
	grep -q '^FAIL joined netlist corr_sw against corr_sw.def: 2 pins on other nets' $(JOINED_BAD)/swapped_pins.log
	cell=$$(sed -n 's/^break joined: A0 and A1 of \(\S*\) .*/\1/p' $(JOINED_BAD)/break.log); \
	  grep -qF "corr_sw: pin $$cell/A0 is on net" $(JOINED_BAD)/swapped_pins.log && \
	  grep -qF "corr_sw: pin $$cell/A1 is on net" $(JOINED_BAD)/swapped_pins.log
	grep -q '^PASS joined netlist velour_corr ' $(JOINED_BAD)/swapped_pins.log
	$(call joined_expect_failure,dropped_instance,$(JOINED_BAD)/dropped_instance.v,$(HANDOFF_SW)/corr_sw.def,$(HANDOFF_TOP)/velour_corr.def)
	grep -q '^FAIL joined netlist velour_corr against velour_corr.def: 1 instances lost' $(JOINED_BAD)/dropped_instance.log
	cell=$$(sed -n 's/^break joined: \(\S*\) (sg13g2_buf_1) taken out.*/\1/p' $(JOINED_BAD)/break.log); \
	  grep -qF "velour_corr: instance $$cell (sg13g2_buf_1) is in velour_corr.def only" $(JOINED_BAD)/dropped_instance.log
	grep -q '^PASS joined netlist corr_sw ' $(JOINED_BAD)/dropped_instance.log
	$(call joined_expect_failure,missing_def,$<,$(JOINED_BAD)/missing/corr_sw.def,$(HANDOFF_TOP)/velour_corr.def)
	grep -q '^FAIL joined netlist corr_sw against corr_sw.def: .*No such file' $(JOINED_BAD)/missing_def.log
	sed '/^END NETS/,$$d' $(HANDOFF_TOP)/velour_corr.def > $(JOINED_BAD)/velour_corr.def
	$(call joined_expect_failure,cut_def,$<,$(HANDOFF_SW)/corr_sw.def,$(JOINED_BAD)/velour_corr.def)
	grep -q '^FAIL joined netlist velour_corr against velour_corr.def: velour_corr.def has no complete NETS section' \
	  $(JOINED_BAD)/cut_def.log
	@echo "joined netlist check failed the swapped pins, the lost instance, the missing DEF and the cut DEF, as it must"

.PHONY: check-joined check-joined-selftest

# Hand-off constraints against the committed budgets, and the power intent
# against the final netlists, supply names against the one with supplies
check_intent = TOP=velour_corr LEF_FILES="$(TECH_LEFS) $(SRAM_LEFS)" LIB_FILES="$(CELL_LIB_slow) $(SRAM_LIB_slow)" \
  NETLISTS="$(HANDOFF_SW)/corr_sw.v $(HANDOFF_TOP)/velour_corr.v" $(1) $(OPENROAD_RUN) scripts/check_handoff_intent.tcl

check_upf = $(call check_intent,CHECK_STEP=upf PARTITION_INSTANCE=u_sw POWER_NETLIST=$(VIEWS_DIR)/velour_corr_pg.v UPF_FILE=$(1) $(2))

check-intent: views scripts/check_handoff_intent.tcl
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(CORNERS); do \
	    $(call check_intent,CHECK_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_SDC=$(VIEWS_DIR)/sdc/velour_corr_$${mode}_$$corner.sdc \
	      SOURCE_SDC=constraints/velour_corr_$$mode.sdc) 2>&1 | tee $(HANDOFF_WORK)/logs/check_sdc_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	$(call check_upf,$(VIEWS_DIR)/upf/velour_corr.upf) 2>&1 | tee $(HANDOFF_WORK)/logs/check_upf.log

# Failing cases: a port without its delay, a port that does not exist, a
# clamp on a bit that does not exist, a misspelt supply, the clamp enable
# named by a net that a new synthesis renamed, and an enable name that
# resolves to another signal
INTENT_BAD := $(BUILD)/selftest/handoff_intent

define intent_expect_failure
	if $(2) > $(INTENT_BAD)/$(1).log 2>&1; then \
	  echo "hand-off check passed the bad case $(1)"; exit 1; \
	fi
	grep '^FAIL' $(INTENT_BAD)/$(1).log
	grep -qF '$(3)' $(INTENT_BAD)/$(1).log
endef

clamp_enable_as = sed 's|^set clamp_enable .*|set clamp_enable $(1)|' upf/velour_corr.upf

check-intent-selftest: views scripts/check_handoff_intent.tcl $(wildcard tests/cases/handoff_intent_bad/*)
	rm -rf $(INTENT_BAD)
	mkdir -p $(INTENT_BAD)/bad_clamp $(INTENT_BAD)/misspelt_supply $(INTENT_BAD)/renamed_enable $(INTENT_BAD)/wrong_enable
	grep -v m_axis_tready $(VIEWS_DIR)/sdc/velour_corr_func_slow.sdc > $(INTENT_BAD)/missing_delay.sdc
	$(call intent_expect_failure,missing_delay,$(call check_intent,CHECK_STEP=sdc HANDOFF_MODE=func \
	  HANDOFF_SDC=$(INTENT_BAD)/missing_delay.sdc SOURCE_SDC=constraints/velour_corr_func.sdc),input m_axis_tready has a budget in constraints/velour_corr_func.sdc and no delay)
	$(call intent_expect_failure,unmatched_port,$(call check_intent,CHECK_STEP=sdc HANDOFF_MODE=func \
	  HANDOFF_SDC=tests/cases/handoff_intent_bad/unmatched_port.sdc SOURCE_SDC=constraints/velour_corr_func.sdc),get_ports m_axis_ready matches nothing)
	cp tests/cases/handoff_intent_bad/bad_clamp.upf upf/corr_sw.upf $(INTENT_BAD)/bad_clamp/
	$(call intent_expect_failure,bad_clamp,$(call check_upf,$(INTENT_BAD)/bad_clamp/bad_clamp.upf),isolation ISO_SW_HIGH names cell u_isolation.u_iso_stopped.g_bit[1].u_cell$(comma) which is not in the netlist)
	sed 's/VDD_AO/VDD_A0/g' upf/velour_corr.upf > $(INTENT_BAD)/misspelt_supply/velour_corr.upf
	cp upf/corr_sw.upf $(INTENT_BAD)/misspelt_supply/
	$(call intent_expect_failure,misspelt_supply,$(call check_upf,$(INTENT_BAD)/misspelt_supply/velour_corr.upf),supply port VDD_A0 is no port of velour_corr in velour_corr_pg.v)
	$(call clamp_enable_as,_00621_) > $(INTENT_BAD)/renamed_enable/velour_corr.upf
	cp upf/corr_sw.upf $(INTENT_BAD)/renamed_enable/
	sed 's/\b_00621_\b/_09621_/g' $(HANDOFF_TOP)/velour_corr.v > $(INTENT_BAD)/renamed_enable/velour_corr.v
	$(call intent_expect_failure,renamed_enable,$(call check_upf,$(INTENT_BAD)/renamed_enable/velour_corr.upf,\
	  NETLISTS="$(HANDOFF_SW)/corr_sw.v $(INTENT_BAD)/renamed_enable/velour_corr.v"),isolation ISO_SW_LOW names signal _00621_$(comma) which is not in the netlist)
	$(call clamp_enable_as,test_mode) > $(INTENT_BAD)/wrong_enable/velour_corr.upf
	cp upf/corr_sw.upf $(INTENT_BAD)/wrong_enable/
	$(call intent_expect_failure,wrong_enable,$(call check_upf,$(INTENT_BAD)/wrong_enable/velour_corr.upf),isolation ISO_SW_LOW: signal test_mode$(comma) active high$(comma) is not the enable of 246 clamps)
	@echo "hand-off check failed every bad case, as it must"

.PHONY: check-intent check-intent-selftest

# Each model's port slack against flat timing of the routed levels, at each
# corner, within the tolerance that the script states
LIBERTY_CHECK := $(HANDOFF_WORK)/liberty_check

liberty_check_step = CHECK_STEP=$(2) CORNER=$(1) TOP=velour_corr RESULT_DIR=$(3) NETLISTS="$(HANDOFF_NETLISTS)" \
  MODES="$(LIBERTY_MODES)" $(4) $(PNR) scripts/check_liberty_timing.tcl

check-liberty-timing: views scripts/check_liberty_timing.tcl
	@mkdir -p $(LIBERTY_CHECK)
	for corner in $(CORNERS); do \
	  case $$corner in slow) libs="$(CELL_LIB_slow) $(SRAM_LIB_slow)";; typ) libs="$(CELL_LIB_typ) $(SRAM_LIB_typ)";; \
	    fast) libs="$(CELL_LIB_fast) $(SRAM_LIB_fast)";; esac; \
	  spefs=". $(HANDOFF_TOP)/velour_corr_$$corner.spef u_sw $(HANDOFF_SW)/corr_sw_$$corner.spef"; \
	  $(call liberty_check_step,$$corner,flat,$(LIBERTY_CHECK),LIB_FILES="$$libs" SPEF_FILES="$$spefs") \
	    > $(LIBERTY_CHECK)/flat_$$corner.log 2>&1 || { grep FAIL $(LIBERTY_CHECK)/flat_$$corner.log; exit 1; }; \
	  $(call liberty_check_step,$$corner,view,$(LIBERTY_CHECK),LIB_FILES="$${libs%% *}" LIBERTY_FILE=$(VIEWS_DIR)/velour_corr_$$corner.lib) \
	    > $(LIBERTY_CHECK)/view_$$corner.log 2>&1 || { grep FAIL $(LIBERTY_CHECK)/view_$$corner.log; exit 1; }; \
	  CHECK_STEP=compare CORNER=$$corner RESULT_DIR=$(LIBERTY_CHECK) $(TCLSH) scripts/check_liberty_timing.tcl \
	    | tee $(LIBERTY_CHECK)/compare_$$corner.log || exit 1; \
	done

# Failing case: the slow model with every setup value of m_axis_tready 0.3 ns
# later, against the same flat timing
LIBERTY_BAD := $(BUILD)/selftest/liberty_timing

check-liberty-timing-selftest: check-liberty-timing tests/cases/check_views_bad/shift_setup.py
	rm -rf $(LIBERTY_BAD)
	mkdir -p $(LIBERTY_BAD)
	python3 tests/cases/check_views_bad/shift_setup.py --liberty $(VIEWS_DIR)/velour_corr_slow.lib --output $(LIBERTY_BAD)/velour_corr_slow.lib
	cp $(LIBERTY_CHECK)/liberty_timing_slow_flat*.txt $(LIBERTY_BAD)/
	$(call liberty_check_step,slow,view,$(LIBERTY_BAD),LIB_FILES="$(CELL_LIB_slow)" LIBERTY_FILE=$(LIBERTY_BAD)/velour_corr_slow.lib) \
	  > $(LIBERTY_BAD)/view_slow.log 2>&1
	if CHECK_STEP=compare CORNER=slow RESULT_DIR=$(LIBERTY_BAD) $(TCLSH) scripts/check_liberty_timing.tcl > $(LIBERTY_BAD)/compare_slow.log 2>&1; then \
	  cat $(LIBERTY_BAD)/compare_slow.log; echo "timing model check passed a model with a moved setup arc"; exit 1; \
	fi
	grep '^FAIL' $(LIBERTY_BAD)/compare_slow.log
	grep -q '^FAIL *func *m_axis_tready *input *setup' $(LIBERTY_BAD)/compare_slow.log
	@echo "timing model check failed the model with a moved setup arc, as it must"

.PHONY: check-liberty-timing check-liberty-timing-selftest

# Each hand-off SDC's port slack against the same flat timing, corner by
# corner, with the block's derates applied, and the aon constraints against
# the func ones, which they equal at the ports
handoff_sdc_modes   = func $(VIEWS_DIR)/sdc/velour_corr_func_$(1).sdc shift $(VIEWS_DIR)/sdc/velour_corr_shift_$(1).sdc
handoff_timing_step = $(call liberty_check_step,$(1),sdc,$(2),LIB_FILES="$(CELL_LIB_$(1)) $(SRAM_LIB_$(1))" \
  SPEF_FILES="$(call handoff_spefs,$(1))" DERATE_SDC=constraints/velour_corr_clocks.sdc MODES="$(3)")

define handoff_timing_rule
check-handoff-timing-$(1): check-liberty-timing scripts/check_liberty_timing.tcl
	$$(call handoff_timing_step,$(1),$(LIBERTY_CHECK),$$(call handoff_sdc_modes,$(1))) \
	  > $(LIBERTY_CHECK)/sdc_$(1).log 2>&1 || { grep FAIL $(LIBERTY_CHECK)/sdc_$(1).log; exit 1; }
	CHECK_STEP=compare SIDE=sdc CORNER=$(1) RESULT_DIR=$(LIBERTY_CHECK) $(TCLSH) scripts/check_liberty_timing.tcl \
	  | tee $(LIBERTY_CHECK)/compare_sdc_$(1).log

.PHONY: check-handoff-timing-$(1)
endef
$(foreach corner,$(CORNERS),$(eval $(call handoff_timing_rule,$(corner))))

check-handoff-timing: $(foreach c,$(CORNERS),check-handoff-timing-$(c))
	for corner in $(CORNERS); do \
	  diff <(grep -v '^#' $(VIEWS_DIR)/sdc/velour_corr_func_$$corner.sdc) <(grep -v '^#' $(VIEWS_DIR)/sdc/velour_corr_aon_$$corner.sdc) \
	    || { echo "FAIL hand-off SDC: aon and func differ at the ports at $$corner"; exit 1; }; \
	done
	@echo "PASS hand-off SDC: aon equals func at the ports at $(CORNERS)"

# Failing case: the slow corner's functional constraints with the fast
# corner's -min delays, as one file for both corners would have them
HANDOFF_TIMING_BAD := $(BUILD)/selftest/handoff_timing
min_delay := '^set_(in|out)put_delay .* -min '

check-handoff-timing-selftest: check-handoff-timing
	rm -rf $(HANDOFF_TIMING_BAD)
	mkdir -p $(HANDOFF_TIMING_BAD)
	{ grep -v -E $(min_delay) $(VIEWS_DIR)/sdc/velour_corr_func_slow.sdc; grep -E $(min_delay) $(VIEWS_DIR)/sdc/velour_corr_func_fast.sdc; } \
	  > $(HANDOFF_TIMING_BAD)/velour_corr_func_slow.sdc
	cp $(LIBERTY_CHECK)/liberty_timing_slow_flat.txt $(HANDOFF_TIMING_BAD)/
	$(call handoff_timing_step,slow,$(HANDOFF_TIMING_BAD),func $(HANDOFF_TIMING_BAD)/velour_corr_func_slow.sdc \
	  shift $(VIEWS_DIR)/sdc/velour_corr_shift_slow.sdc) > $(HANDOFF_TIMING_BAD)/sdc_slow.log 2>&1
	if CHECK_STEP=compare SIDE=sdc CORNER=slow RESULT_DIR=$(HANDOFF_TIMING_BAD) $(TCLSH) scripts/check_liberty_timing.tcl \
	    > $(HANDOFF_TIMING_BAD)/compare_slow.log 2>&1; then \
	  cat $(HANDOFF_TIMING_BAD)/compare_slow.log; echo "hand-off SDC check passed the fast corner's -min delays at slow"; exit 1; \
	fi
	grep '^FAIL' $(HANDOFF_TIMING_BAD)/compare_slow.log
	grep -q '^FAIL *func *m_axis_tready *input *hold' $(HANDOFF_TIMING_BAD)/compare_slow.log
	grep -q '^FAIL *func *s_apb_prdata *output *hold' $(HANDOFF_TIMING_BAD)/compare_slow.log
	! grep -q '^FAIL *func *[a-z_]* *[a-z]* *setup' $(HANDOFF_TIMING_BAD)/compare_slow.log
	@echo "hand-off SDC check failed the fast corner's -min delays at slow, as it must"

.PHONY: check-handoff-timing check-handoff-timing-selftest

# ----------------------------------------------------------------------------
# All view checks
# ----------------------------------------------------------------------------

check-views: check-views-readback check-block-views check-joined check-intent check-liberty-timing check-handoff-timing
check-views-selftest: check-views-readback-selftest check-block-views-selftest check-joined-selftest check-intent-selftest \
    check-liberty-timing-selftest check-handoff-timing-selftest

.PHONY: check-views check-views-selftest
