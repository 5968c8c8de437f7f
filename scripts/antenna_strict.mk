# ============================================================================
# antenna_strict.mk
# Stricter antenna check of the top's GDS
# ============================================================================

KLAYOUT          ?= klayout
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)
KIT_DRC_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_DIR       := $(BUILD)/antenna_strict
STRICT_DECK      := $(STRICT_DIR)/antenna_strict.drc
STRICT_SUMMARY   := scripts/antenna_summary.py
STRICT_TIMEOUT   ?= 3h

STRICT_GDS       := $(CHECK_FINAL_velour_corr)/velour_corr.gds
STRICT_DEF       := $(CHECK_FINAL_velour_corr)/velour_corr.def
STRICT_SW_DEF    := $(CHECK_FINAL_corr_sw)/corr_sw.def
STRICT_REPORT    := $(STRICT_DIR)/velour_corr_antenna.lyrdb
STRICT_TEXT      := $(STRICT_DIR)/velour_corr_antenna.txt

# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------

# The kit's deck takes a gate as protected once any diffusion of over
# 0.16 um2 (a diode or a driver's drain) joins its net, even through a metal
# above the layer being summed. In the copy, such a diffusion zeroes only the
# ratio of a layer whose partial net already reaches it, and script_dir
# points back at the kit for the rule values. The deck is written on every
# call and replaced only when its content changes. Each edit must be found
# exactly once, or a changed kit deck could run unedited
$(STRICT_DECK): $(KIT_DRC_DIR)/antenna.drc FORCE
	@mkdir -p $(@D)
	test -r $<
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DIR)'|" $< > $@.new
	for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(KIT_DRC_DIR)'"; do \
	  test "$$(grep -cF -- "$$edit" $@.new)" -eq 1 || { echo "strict deck: '$$edit' not made exactly once"; rm $@.new; exit 1; }; \
	done
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------------

# One KLayout run: deck, GDS, top cell, report. A time-out or a crash ends
# the recipe, and the report is written under a temporary name until then
define strict_run
	test -r $(2) || { echo "strict antenna: no GDS $(2)"; exit 1; }
	rm -f $(4) $(4).tmp
	start=$$SECONDS; \
	timeout $(STRICT_TIMEOUT) $(KLAYOUT) -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) \
	  -rd report=$(abspath $(4)).tmp -rd run_mode=deep -rd threads=1 -rd log=/dev/null \
	  > $(basename $(4)).log 2>&1 || status=$$?; \
	echo "strict antenna run on $(3): $$((SECONDS - start)) s, exit status $${status:-0}"; \
	if [ -n "$$status" ]; then tail -n 20 $(basename $(4)).log; exit 1; fi
	grep -q "Executing rule Ant.i" $(basename $(4)).log || { echo "strict antenna: deck did not reach its last rule"; exit 1; }
	mv $(4).tmp $(4)
endef

# The GDS has a rule of its own in the backend, which would rebuild the
# whole flow, so only its content is tracked here
$(STRICT_DIR)/gds.md5: FORCE
	@mkdir -p $(@D)
	test -r $(STRICT_GDS) || { echo "strict antenna: no GDS $(STRICT_GDS)"; exit 1; }
	md5sum $(STRICT_GDS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STRICT_REPORT): $(STRICT_DIR)/gds.md5 $(STRICT_DECK)
	$(call strict_run,$(STRICT_DECK),$(STRICT_GDS),velour_corr,$@)

# ----------------------------------------------------------------------------
# Summary and verdict
# ----------------------------------------------------------------------------

# Markers are placed on cells and nets from the DEFs of both levels. Every
# marker fails, whatever its ratio
$(STRICT_TEXT): $(STRICT_REPORT) $(STRICT_SUMMARY)
	$(KLAYOUT_PYTHON) $(STRICT_SUMMARY) --report $< --def $(STRICT_DEF) --partition-def $(STRICT_SW_DEF) \
	  --partition-instance u_sw --lefs $(LEFS_velour_corr) --output $@

antenna-strict: $(STRICT_TEXT)
	cat $<
	grep -q '^PASS' $<

.PHONY: antenna-strict

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# One gate on a long wire without a diode, the same with the gate in a cell
# of its own, and one whose diode joins only above the wire, must be
# flagged. The same wire with a diode on Metal1, and a short wire, must stay
# clean
STRICT_SELFTEST  := $(STRICT_DIR)/selftest
STRICT_CASES     := tests/cases/antenna_strict_bad/antenna_cases.py
STRICT_FLAGGED   := long_wire long_wire_cell upper_diode
STRICT_CLEAN     := diode short_wire
STRICT_CASE_GDS  := $(foreach case,$(STRICT_FLAGGED) $(STRICT_CLEAN),$(STRICT_SELFTEST)/$(case).gds)

$(STRICT_CASE_GDS): $(STRICT_SELFTEST)/%.gds: $(STRICT_CASES)
	$(KLAYOUT_PYTHON) $(STRICT_CASES) --case $* --out $(@D)

$(STRICT_CASE_GDS:.gds=.lyrdb): $(STRICT_SELFTEST)/%.lyrdb: $(STRICT_SELFTEST)/%.gds $(STRICT_DECK)
	$(call strict_run,$(STRICT_DECK),$<,antenna_case,$@)

$(STRICT_CASE_GDS:.gds=.txt): $(STRICT_SELFTEST)/%.txt: $(STRICT_SELFTEST)/%.lyrdb $(STRICT_SUMMARY)
	$(KLAYOUT_PYTHON) $(STRICT_SUMMARY) --report $< --top-cell antenna_case --output $@

antenna-strict-selftest: $(STRICT_CASE_GDS:.gds=.txt)
	for case in $(STRICT_FLAGGED); do \
	  cat $(STRICT_SELFTEST)/$$case.txt; \
	  grep -q '^FAIL' $(STRICT_SELFTEST)/$$case.txt || { echo "strict deck passed $$case"; exit 1; }; \
	done
	for case in $(STRICT_CLEAN); do \
	  grep -q '^PASS' $(STRICT_SELFTEST)/$$case.txt || { cat $(STRICT_SELFTEST)/$$case.txt; echo "strict deck flagged $$case"; exit 1; }; \
	done
	grep -q '^  Ant.b_Metal3 ' $(STRICT_SELFTEST)/long_wire.txt
	grep -q '^  Ant.b_Metal3 ' $(STRICT_SELFTEST)/long_wire_cell.txt
	grep -q '^  Ant.b_Metal2 ' $(STRICT_SELFTEST)/upper_diode.txt
	@echo "strict deck flagged $(STRICT_FLAGGED) and passed $(STRICT_CLEAN), as it must"

.PHONY: antenna-strict-selftest
