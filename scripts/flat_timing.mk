# ============================================================================
# flat_timing.mk
# Flat timing of both levels, placed and routed
# ============================================================================

TCLSH          ?= tclsh
FLAT_DIR       := $(BUILD)/flat
FLAT_SCRIPT    := scripts/flat_timing.tcl
FLAT_SDC       := $(wildcard constraints/velour_corr_*.sdc)

# Flat constraints of each mode: the top's, plus the partition's own
# crossings, which the top sees only as a macro
FLAT_MODES     := func aon shift
FLAT_SDC_func  := constraints/velour_corr_flat.sdc
FLAT_SDC_aon   := constraints/velour_corr_flat_aon.sdc
FLAT_SDC_shift := constraints/velour_corr_flat_shift.sdc
flat_modes      = $(foreach mode,$(1),$(mode) $(FLAT_SDC_$(mode)))

# One timing session: corner, stage, netlists, SPEF list, modes, report,
# and in place of the corner's libraries, others
flat_session = FLAT_STEP=timing FLAT_STAGE=$(2) CORNER=$(1) LIB_FILES="$(or $(7),$(CELL_LIB_$(1)) $(SRAM_LIB_$(1)))" \
  TOP=velour_corr PARTITION_INSTANCE=u_sw NETLISTS="$(3)" SPEF_FILES="$(4)" MODES="$(5)" \
  RESULT_DIR=$(dir $(6)) REPORT_FILE=$(6) $(PNR) $(FLAT_SCRIPT)

# ----------------------------------------------------------------------------
# Placed levels
# ----------------------------------------------------------------------------

# Both placed levels at the slow corner in functional mode, with ideal
# clocks. Wires of one level come from its database, or from its DEF in
# OpenROAD where no SPEF came of that, and with neither it has ideal wires
define flat_parasitics
	FLAT_STEP=parasitics FLOW_SETTINGS=flow/$(1).tcl LIB_FILES="$(LIBS_$(1))" RESULT_DIR=$(FLAT_DIR) \
	  STAGE_IN=$($(1)_DIR)/place/$(1)_placed.odb $(PNR) $(FLAT_SCRIPT) 2>&1 | tee $(FLAT_DIR)/$(1)_parasitics.log
	test -f $(FLAT_DIR)/$(1).spef || \
	  FLAT_STEP=parasitics FLOW_SETTINGS=flow/$(1).tcl LIB_FILES="$(LIBS_$(1))" LEF_FILES="$(LEFS_$(1))" RESULT_DIR=$(FLAT_DIR) \
	  DEF_FILE=$($(1)_DIR)/place/$(1)_placed.def $(OPENROAD_RUN) $(FLAT_SCRIPT) 2>&1 | tee -a $(FLAT_DIR)/$(1)_parasitics.log
endef

FLAT_PLACED_NETLISTS := $(corr_sw_DIR)/place/corr_sw_placed.v $(velour_corr_DIR)/place/velour_corr_placed.v
FLAT_PLACED_SPEFS    := . $(FLAT_DIR)/velour_corr.spef u_sw $(FLAT_DIR)/corr_sw.spef

flat-timing: $(corr_sw_DIR)/place/corr_sw_placed.odb $(velour_corr_DIR)/place/velour_corr_placed.odb \
    $(FLAT_SCRIPT) $(FLAT_SDC)
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.spef
	$(call flat_parasitics,corr_sw)
	$(call flat_parasitics,velour_corr)
	$(call flat_session,slow,placed,$(FLAT_PLACED_NETLISTS),$(FLAT_PLACED_SPEFS),$(call flat_modes,func),$(FLAT_DIR)/flat_timing.rpt) \
	  2>&1 | tee $(FLAT_DIR)/flat_timing.log

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------

# The final netlists with their extracted wires, every mode, one session a
# corner. The inputs are checked by the script, not rebuilt, so run
# 'make final' first
FLAT_FINAL_DIR      := $(FLAT_DIR)/final
FLAT_FINAL_NETLISTS ?= $(CHECK_FINAL_corr_sw)/corr_sw.v $(CHECK_FINAL_velour_corr)/velour_corr.v
flat_final_spefs     = . $(CHECK_FINAL_velour_corr)/velour_corr_$(1).spef u_sw $(CHECK_FINAL_corr_sw)/corr_sw_$(1).spef

define flat_corner_rule
$(FLAT_FINAL_DIR)/flat_timing_$(1).txt: $(FLAT_SCRIPT) $(FLAT_SDC) FORCE
	@mkdir -p $$(@D)
	$$(call flat_session,$(1),final,$$(FLAT_FINAL_NETLISTS),$$(call flat_final_spefs,$(1)),$$(call flat_modes,$$(FLAT_MODES)),$$(@D)/flat_timing_$(1).rpt) \
	  2>&1 | tee $$(@D)/flat_timing_$(1).log
	test -s $$@
endef
$(foreach corner,$(CORNERS),$(eval $(call flat_corner_rule,$(corner))))

# The table of every mode and corner fails on a negative slack and on a
# mode or corner without a result
flat-timing-final: $(foreach corner,$(CORNERS),$(FLAT_FINAL_DIR)/flat_timing_$(corner).txt)
	FLAT_STEP=table MODES="$(FLAT_MODES)" CORNERS="$(CORNERS)" RESULT_DIR=$(FLAT_FINAL_DIR) \
	  $(TCLSH) $(FLAT_SCRIPT) 2>&1 | tee $(FLAT_FINAL_DIR)/flat_timing_table.log

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each bad case must end the flat timing with its own failure: name,
# expected message, command
FLAT_BAD      := tests/cases/flat_timing_bad
FLAT_SELFTEST := $(BUILD)/selftest/flat_timing

define flat_expect_failure
	if $(3) > $(FLAT_SELFTEST)/$(1).log 2>&1; then \
	  tail -n 20 $(FLAT_SELFTEST)/$(1).log; echo "flat timing passed the bad case $(1)"; exit 1; \
	fi
	grep '^FAIL flat timing' $(FLAT_SELFTEST)/$(1).log
	grep -q '^FAIL flat timing: $(2)' $(FLAT_SELFTEST)/$(1).log
endef

flat_bad_session = $(call flat_session,slow,final,$(1),$(2),$(3),$(FLAT_SELFTEST)/$(4)/flat_timing_slow.rpt,$(5))

flat-timing-selftest: $(FLAT_SCRIPT) $(FLAT_SDC) $(wildcard $(FLAT_BAD)/*)
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	$(call flat_expect_failure,missing_spef,SPEF $(FLAT_BAD)/missing.spef of u_sw cannot be read, \
	  $(call flat_bad_session,$(FLAT_FINAL_NETLISTS),. $(CHECK_FINAL_velour_corr)/velour_corr_slow.spef u_sw $(FLAT_BAD)/missing.spef,$(call flat_modes,func),missing_spef))
	$(call flat_expect_failure,unlinked_cell,velour_corr does not link, \
	  $(call flat_bad_session,$(FLAT_FINAL_NETLISTS),$(call flat_final_spefs,slow),$(call flat_modes,func),unlinked_cell,$(CELL_LIB_slow)))
	$(call flat_expect_failure,unclocked,mode func at slow: check_setup -no_clock, \
	  $(call flat_bad_session,$(FLAT_FINAL_NETLISTS),$(call flat_final_spefs,slow),func $(FLAT_BAD)/unclocked.sdc,unclocked))
	$(call flat_expect_failure,no_paths,mode func at slow: no timed path, \
	  $(call flat_bad_session,$(FLAT_FINAL_NETLISTS),$(call flat_final_spefs,slow),func $(FLAT_BAD)/no_paths.sdc,no_paths))
	$(call flat_bad_session,$(FLAT_FINAL_NETLISTS),$(call flat_final_spefs,slow),func $(FLAT_BAD)/tight_clock.sdc,tight_clock) \
	  > $(FLAT_SELFTEST)/tight_clock_session.log 2>&1
	$(call flat_expect_failure,tight_clock,func slow clk, \
	  FLAT_STEP=table MODES=func CORNERS=slow RESULT_DIR=$(FLAT_SELFTEST)/tight_clock $(TCLSH) $(FLAT_SCRIPT))
	@echo "flat timing failed every bad case, as it must"

.PHONY: flat-timing flat-timing-final flat-timing-selftest
