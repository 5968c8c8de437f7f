# ============================================================================
# spares.mk
# Spare cell checks of the final databases
# ============================================================================

SPARES_PARTITION_DIR ?= $(BUILD)/eco/corr_sw
SPARES_TOP_DIR       ?= $(BUILD)/eco/velour_corr
SPARES_DIR_corr_sw      = $(SPARES_PARTITION_DIR)
SPARES_DIR_velour_corr  = $(SPARES_TOP_DIR)

SPARES_LOGS          := $(CHECKS_DIR)/spares
SPARES_SELFTEST      := $(BUILD)/checks/selftest/spares
SPARES_SCRIPT        := scripts/check_spares.tcl
SPARES_SPEC          := doc/specification.rst

# Release 1.0 gives the start cells, which the spares must leave in place
SPARES_START_corr_sw     ?= $(corr_sw_DIR)/final/corr_sw.def
SPARES_START_velour_corr ?= $(velour_corr_DIR)/final/velour_corr.def

# The ECO's own changes to start cells are those its frozen table excepts
SPARES_EXCEPT_corr_sw     ?= signoff/corr_sw_eco.frozen.toml
SPARES_EXCEPT_velour_corr ?= signoff/velour_corr_eco.frozen.toml

# Cells resized in place, which keep their place: the ECO's report lists them
SPARES_RESIZED_corr_sw     ?= $(SPARES_PARTITION_DIR)/final/corr_sw_eco_report.txt
SPARES_RESIZED_velour_corr ?= $(SPARES_TOP_DIR)/final/velour_corr_eco_report.txt

# Spares that a metal change uses, as its stage lists them. Without a list
# every spare is held as unused
SPARES_USED_corr_sw     ?=
SPARES_USED_velour_corr ?=

# One session of the check: level, database, log, further variables and,
# where it is not the level's, the start DEF
spares_run = FLOW_SETTINGS=flow/$(1).tcl STAGE_IN=$(2) START_DEF=$(or $(5),$(SPARES_START_$(1))) SPEC=$(SPARES_SPEC) \
  PLACEMENT_REPORT=$(basename $(3))_placement.json $(4) $(PNR) $(SPARES_SCRIPT) > $(3) 2>&1

# The table of kinds held, used and left, where spares are used
spares_table = sed -n '/^Spares held, used and left/,/^$$/p' $(1)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

define spares_rules

check-spares-$(1): $(SPARES_SCRIPT) flow/$(1).tcl $(SPARES_SPEC)
	@mkdir -p $(SPARES_LOGS)
	start=$$$$SECONDS; \
	$$(call spares_run,$(1),$$(SPARES_DIR_$(1))/final/$(1).odb,$(SPARES_LOGS)/$(1).log,START_EXCEPT=$$(SPARES_EXCEPT_$(1)) START_RESIZED=$$(SPARES_RESIZED_$(1)) USED_SPARES=$$(SPARES_USED_$(1))) || status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(SPARES_LOGS)/$(1).log || true; \
	$$(call spares_table,$(SPARES_LOGS)/$(1).log); \
	echo "spare cells of $(1): $$$$((SECONDS - start)) s"; \
	test -z "$$$$status" && grep -q '^PASS all' $(SPARES_LOGS)/$(1).log

.PHONY: check-spares-$(1)

endef

$(eval $(call spares_rules,corr_sw))
$(eval $(call spares_rules,velour_corr))

check-spares: check-spares-corr_sw check-spares-velour_corr

# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

# The metal change starts from release 1.1's final layout and may move,
# remove, resize or add no cell, so nothing is excepted. The top keeps
# release 1.1's layout, copied beside the partition's once its views exist,
# and all its spares stay unused
SPARES_METAL_USED := $(METAL_DIR)/corr_sw/metal/corr_sw_spares_used.txt
SPARES_METAL_TOP  := $(if $(wildcard $(METAL_DIR)/velour_corr/final/velour_corr.odb),$(METAL_DIR),$(ECO_DIR))/velour_corr
SPARES_METAL_VARS := CHECKS_DIR=$(METAL_DIR)/checks \
                     SPARES_PARTITION_DIR=$(METAL_DIR)/corr_sw SPARES_TOP_DIR=$(SPARES_METAL_TOP) \
                     SPARES_START_corr_sw=$(ECO_DIR)/corr_sw/final/corr_sw.def \
                     SPARES_START_velour_corr=$(ECO_DIR)/velour_corr/final/velour_corr.def \
                     SPARES_EXCEPT_corr_sw= SPARES_EXCEPT_velour_corr= \
                     SPARES_RESIZED_corr_sw= SPARES_RESIZED_velour_corr= \
                     SPARES_USED_corr_sw=$(SPARES_METAL_USED) SPARES_USED_velour_corr=

check-spares-metal-corr_sw check-spares-metal-velour_corr:
	$(MAKE) $(SPARES_METAL_VARS) $(subst -metal,,$@)

check-spares-metal: check-spares-metal-corr_sw check-spares-metal-velour_corr

.PHONY: check-spares-metal-corr_sw check-spares-metal-velour_corr check-spares-metal

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

# A trial session must pass. A second session plants a fault for each item,
# each in a group of its own, and every item must fail and name its fault.
# Level, target, log name, database, further variables, start DEF
define spares_selftest_rules

check-spares-selftest-$(2): $(SPARES_SCRIPT) flow/spares.tcl flow/$(1).tcl $(SPARES_SPEC)
	@mkdir -p $(SPARES_SELFTEST)
	start=$$$$SECONDS; \
	$$(call spares_run,$(1),$(4),$(SPARES_SELFTEST)/$(3)_trial.log,$(5),$(6)) || status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(SPARES_SELFTEST)/$(3)_trial.log || true; \
	$$(call spares_table,$(SPARES_SELFTEST)/$(3)_trial.log); \
	echo "spare cells of the $(3) trial: $$$$((SECONDS - start)) s"; \
	test -z "$$$$status" && grep -q '^PASS all' $(SPARES_SELFTEST)/$(3)_trial.log
	start=$$$$SECONDS; \
	if $$(call spares_run,$(1),$(4),$(SPARES_SELFTEST)/$(3)_faults.log,$(5) PLANT_FAULTS=1,$(6)); then \
	  grep -E '^(fault|PASS|FAIL)' $(SPARES_SELFTEST)/$(3)_faults.log || true; \
	  echo "spare cell check of $(3) passed the planted faults"; exit 1; \
	fi; \
	grep -E '^(fault|PASS|FAIL)' $(SPARES_SELFTEST)/$(3)_faults.log; \
	echo "spare cells of the $(3) faults: $$$$((SECONDS - start)) s"
	! grep -q '^PASS' $(SPARES_SELFTEST)/$(3)_faults.log
	diff <(grep -o '^FAIL [a-z_ ]*:' $(SPARES_SELFTEST)/$(3)_faults.log | cut -c6- | sort -u) \
	     <(grep -o '^fault [a-z_ ]*:' $(SPARES_SELFTEST)/$(3)_faults.log | cut -c7- | sort -u)
	grep '^fault ' $(SPARES_SELFTEST)/$(3)_faults.log | while read -r word line; do \
	  grep -F "FAIL $$$${line%%: *}: " $(SPARES_SELFTEST)/$(3)_faults.log | grep -qF "$$$${line#*: }" || \
	    { echo "spare cell check of $(3) missed $$$$line"; exit 1; }; \
	done
	@echo "spare cell check failed every planted fault of $(3), as it must"

.PHONY: check-spares-selftest-$(2)

endef

# The spares are added to release 1.0's database in memory
$(eval $(call spares_selftest_rules,corr_sw,corr_sw,corr_sw,$(corr_sw_DIR)/final/corr_sw.odb,ADD_SPARES=1))
$(eval $(call spares_selftest_rules,velour_corr,velour_corr,velour_corr,$(velour_corr_DIR)/final/velour_corr.odb,ADD_SPARES=1))

# Release 1.2's partition with its used spares. Its faults add those of the
# used spares to the others, in groups that no change took
$(eval $(call spares_selftest_rules,corr_sw,metal-corr_sw,corr_sw_metal,$(METAL_DIR)/corr_sw/final/corr_sw.odb,USED_SPARES=$(SPARES_METAL_USED),$(ECO_DIR)/corr_sw/final/corr_sw.def))

check-spares-selftest-corr_sw: check-spares-selftest-metal-corr_sw

check-spares-selftest: check-spares-selftest-corr_sw check-spares-selftest-velour_corr

.PHONY: check-spares check-spares-selftest

# Release 2.0's partition, whose spares were placed with the rest of its
# layout, so its start is its own final layout
$(eval $(call spares_selftest_rules,corr_sw,lp-corr_sw,corr_sw_lp,$(LP_DIR)/corr_sw/final/corr_sw.odb,,$(LP_DIR)/corr_sw/final/corr_sw.def))
