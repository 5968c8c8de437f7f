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

# One session of the check: level, database, log, further variables
spares_run = FLOW_SETTINGS=flow/$(1).tcl STAGE_IN=$(2) START_DEF=$(SPARES_START_$(1)) SPEC=$(SPARES_SPEC) \
  PLACEMENT_REPORT=$(basename $(3))_placement.json $(4) $(PNR) $(SPARES_SCRIPT) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

define spares_rules

check-spares-$(1): $(SPARES_SCRIPT) flow/$(1).tcl $(SPARES_SPEC)
	@mkdir -p $(SPARES_LOGS)
	start=$$$$SECONDS; \
	$$(call spares_run,$(1),$$(SPARES_DIR_$(1))/final/$(1).odb,$(SPARES_LOGS)/$(1).log,START_EXCEPT=$$(SPARES_EXCEPT_$(1)) START_RESIZED=$$(SPARES_RESIZED_$(1))) || status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(SPARES_LOGS)/$(1).log || true; \
	echo "spare cells of $(1): $$$$((SECONDS - start)) s"; \
	test -z "$$$$status" && grep -q '^PASS all' $(SPARES_LOGS)/$(1).log

.PHONY: check-spares-$(1)

endef

$(eval $(call spares_rules,corr_sw))
$(eval $(call spares_rules,velour_corr))

check-spares: check-spares-corr_sw check-spares-velour_corr

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

# The spares are added to the release database in memory, and the check must
# pass. A second session plants a fault for each item, each in a group of its
# own, and every item must fail and name its fault
define spares_selftest_rules

check-spares-selftest-$(1): $(SPARES_SCRIPT) flow/spares.tcl flow/$(1).tcl $(SPARES_SPEC)
	@mkdir -p $(SPARES_SELFTEST)
	start=$$$$SECONDS; \
	$$(call spares_run,$(1),$$($(1)_DIR)/final/$(1).odb,$(SPARES_SELFTEST)/$(1)_trial.log,ADD_SPARES=1) || status=$$$$?; \
	grep -E '^(PASS|FAIL)' $(SPARES_SELFTEST)/$(1)_trial.log || true; \
	echo "spare cells of the $(1) trial: $$$$((SECONDS - start)) s"; \
	test -z "$$$$status" && grep -q '^PASS all' $(SPARES_SELFTEST)/$(1)_trial.log
	start=$$$$SECONDS; \
	if $$(call spares_run,$(1),$$($(1)_DIR)/final/$(1).odb,$(SPARES_SELFTEST)/$(1)_faults.log,ADD_SPARES=1 PLANT_FAULTS=1); then \
	  grep -E '^(fault|PASS|FAIL)' $(SPARES_SELFTEST)/$(1)_faults.log || true; \
	  echo "spare cell check of $(1) passed the planted faults"; exit 1; \
	fi; \
	grep -E '^(fault|PASS|FAIL)' $(SPARES_SELFTEST)/$(1)_faults.log; \
	echo "spare cells of the $(1) faults: $$$$((SECONDS - start)) s"
	! grep -q '^PASS' $(SPARES_SELFTEST)/$(1)_faults.log
	diff <(grep -o '^FAIL [a-z_ ]*:' $(SPARES_SELFTEST)/$(1)_faults.log | cut -c6- | sort -u) \
	     <(grep -o '^fault [a-z_ ]*:' $(SPARES_SELFTEST)/$(1)_faults.log | cut -c7- | sort -u)
	grep '^fault ' $(SPARES_SELFTEST)/$(1)_faults.log | while read -r word line; do \
	  grep -F "FAIL $$$${line%%: *}: " $(SPARES_SELFTEST)/$(1)_faults.log | grep -qF "$$$${line#*: }" || \
	    { echo "spare cell check of $(1) missed $$$$line"; exit 1; }; \
	done
	@echo "spare cell check failed every planted fault of $(1), as it must"

.PHONY: check-spares-selftest-$(1)

endef

$(eval $(call spares_selftest_rules,corr_sw))
$(eval $(call spares_selftest_rules,velour_corr))

check-spares-selftest: check-spares-selftest-corr_sw check-spares-selftest-velour_corr

.PHONY: check-spares check-spares-selftest
