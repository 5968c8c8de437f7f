# ============================================================================
# ports.mk
# Port events of the bench runs under each surviving mutant
# ============================================================================

# Every run of release 1.2's bench on its patched sources and on a copy with
# one mutant applied, each with a recorder bound to velour_corr that writes
# every value change of its ports. The reference runs are kept and rerun only
# when their inputs change
PORTS_DIR       := $(MUTANTS_DIR)/ports
PORTS_REFERENCE := $(PORTS_DIR)/reference
PORTS_MUTANTS   := $(MUTANTS_corr_sw) $(MUTANTS_velour_corr) $(MUTANTS_flat)
PORTS_JOBS      ?= 4
PORTS_THREADS   ?= 1
PORTS_TIMEOUT   ?= 1800
PORTS_INPUTS    := $(METAL_SRC)/patched.md5 $(METAL_DIR)/designs/design.json scripts/port_events.py

# Patch, work folder name, release folder, reference folder
port_events = python3 scripts/port_events.py check --design $(3)/designs/design.json --sources $(3)/src \
  --reference $(4) --models "$(CELL_MODELS) $(SRAM_MODELS)" --jobs $(PORTS_JOBS) \
  --timeout $(PORTS_TIMEOUT) --simulate "$(call SIMULATE_BENCH,{files},{folder},{top})" \
  --patch $(1) --work $(PORTS_DIR)/$(2)

mutant-ports-%: THREADS = $(PORTS_THREADS)

mutant-ports-%: tests/mutants/%.patch $(PORTS_INPUTS) FORCE
	mkdir -p $(PORTS_DIR)
	$(call port_events,$<,$*,$(METAL_DIR),$(PORTS_REFERENCE)) 2>&1 | tee $(PORTS_DIR)/$*.log

# One mutant at a time, each running PORTS_JOBS simulations
.NOTPARALLEL: mutant-ports

mutant-ports: $(addprefix mutant-ports-,$(PORTS_MUTANTS))

# An inverted bit of m_axis_tdata must part the records, and a run must
# first differ on that port
PORTS_SELFTEST := tests/cases/mutant_ports_bad/stream_tdata_bit0_inverted.patch

mutant-ports-selftest: $(PORTS_SELFTEST) $(PORTS_INPUTS) FORCE
	mkdir -p $(PORTS_DIR)
	status=0; $(call port_events,$<,selftest,$(METAL_DIR),$(PORTS_REFERENCE)) 2>&1 | tee $(PORTS_DIR)/selftest.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "port check ended with $$status on an inverted tdata bit, not 1"; exit 1; fi
	grep -E '^DIFF run [a-z_]+: first differing event of m_axis_tdata ' $(PORTS_DIR)/selftest.log
	@echo "port check found the inverted tdata bit, as it must"

.PHONY: mutant-ports mutant-ports-selftest

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# A patch named lp_NAME is a mutant of release 2.0's sources (make
# lp-sources), and mutant-ports-lp_NAME runs the same bench runs on those
# sources, against references of their own. This rule has the shorter stem,
# so make takes it before the one above
PORTS_LP_REFERENCE := $(PORTS_DIR)/lp_reference
PORTS_LP_INPUTS    := $(LP_SRC)/patched.md5 $(LP_DIR)/designs/design.json scripts/port_events.py
# The survivors of releases 2.1 and 3.1 are killed by own checks, and the
# settle mutant's port events differ (pwr_sw_req rises 240 ns later in the
# power run), so neither is held to unchanged port events
PORTS_LP_KILLED     := lp_settle_wait lp_retime_clear_stuck
PORTS_LP_MUTANTS    = $(filter-out $(PORTS_LP_KILLED),$(patsubst tests/mutants/%.patch,%,$(wildcard tests/mutants/lp_*.patch)))

mutant-ports-lp_%: tests/mutants/lp_%.patch $(PORTS_LP_INPUTS) FORCE
	mkdir -p $(PORTS_DIR)
	$(call port_events,$<,lp_$*,$(LP_DIR),$(PORTS_LP_REFERENCE)) 2>&1 | tee $(PORTS_DIR)/lp_$*.log

.NOTPARALLEL: lp-mutant-ports

lp-mutant-ports: $(addprefix mutant-ports-,$(PORTS_LP_MUTANTS))

# The selftest's inverted tdata bit on release 2.0's sources. Its reference
# runs have a folder of their own, because make signoff runs the selftest
# beside lp-mutant-ports, and two checks that simulate into one reference
# folder at once cut each other's records
PORTS_LP_SELFTEST_REFERENCE := $(PORTS_DIR)/lp_selftest_reference

lp-mutant-ports-selftest: $(PORTS_SELFTEST) $(PORTS_LP_INPUTS) FORCE
	mkdir -p $(PORTS_DIR)
	status=0; $(call port_events,$<,lp_selftest,$(LP_DIR),$(PORTS_LP_SELFTEST_REFERENCE)) 2>&1 | tee $(PORTS_DIR)/lp_selftest.log \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "port check ended with $$status on an inverted tdata bit, not 1"; exit 1; fi
	grep -E '^DIFF run [a-z_]+: first differing event of m_axis_tdata ' $(PORTS_DIR)/lp_selftest.log
	@echo "port check found the inverted tdata bit on release 2.0's sources, as it must"

.PHONY: lp-mutant-ports lp-mutant-ports-selftest
