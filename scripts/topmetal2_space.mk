# ============================================================================
# topmetal2_space.mk
# Self-test of the own TopMetal2 wide-line space rule (TM2.bR)
# ============================================================================

# The sign-off configurations of the tops run scripts/topmetal2_wide_space.drc
# as an own rule of their DRC. Its self-test draws small layouts and runs
# it on each: the flagged cases must give a marker, the clean ones none. A
# crash or a missing report fails the test
TM2_RULE      := scripts/topmetal2_wide_space.drc
TM2_CASES     := tests/cases/topmetal2_space_bad/topmetal2_cases.py
TM2_SELFTEST  := $(BUILD)/topmetal2_space/selftest
TM2_FLAGGED   := wide_pair wide_beside_narrow wide_in_two_boxes
TM2_CLEAN     := five_um_space short_run narrow_pair under_inductor

$(TM2_SELFTEST)/%.gds: $(TM2_CASES)
	$(KLAYOUT_PYTHON) $(TM2_CASES) --case $* --out $(@D)

# Markers of one case: the count of items in the report
$(TM2_SELFTEST)/%.count: $(TM2_SELFTEST)/%.gds $(TM2_RULE)
	rm -f $(@D)/$*.lyrdb
	$(KLAYOUT) -b -r $(TM2_RULE) -rd input=$(abspath $<) -rd top_cell=topmetal2_case \
	  -rd report=$(abspath $(@D)/$*.lyrdb) > $(@D)/$*.log 2>&1 || { cat $(@D)/$*.log; exit 1; }
	test -s $(@D)/$*.lyrdb || { echo "TM2.bR rule wrote no report for $*"; exit 1; }
	grep -q '<name>TM2.bR</name>' $(@D)/$*.lyrdb || { echo "TM2.bR rule report of $* has no TM2.bR category"; exit 1; }
	grep -c '<item>' $(@D)/$*.lyrdb > $@ || true

topmetal2-space-selftest: $(foreach case,$(TM2_FLAGGED) $(TM2_CLEAN),$(TM2_SELFTEST)/$(case).count)
	for case in $(TM2_FLAGGED); do \
	  count=$$(cat $(TM2_SELFTEST)/$$case.count); echo "$$case: $$count markers"; \
	  test "$$count" -ge 1 || { echo "TM2.bR rule passed $$case"; exit 1; }; \
	done
	for case in $(TM2_CLEAN); do \
	  count=$$(cat $(TM2_SELFTEST)/$$case.count); echo "$$case: $$count markers"; \
	  test "$$count" -eq 0 || { echo "TM2.bR rule flagged $$case"; exit 1; }; \
	done
	@echo "TM2.bR rule flagged $(TM2_FLAGGED) and passed $(TM2_CLEAN), as it must"

.PHONY: topmetal2-space-selftest

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# TopMetal1, TopVia2 and TopMetal2 of release 2.3's top at the partition's
# east edge: the partition's ground strap and its bridge, the always-on pair
# above and below, and TopMetal1 crossing them (runs/velour_corr_2_3_straps.png)
STRAP_WINDOW := 2290 55 2410 155

$(BUILD)/topmetal2_space/velour_corr_lp_straps.png: $(BUILD)/lp/velour_corr/final/velour_corr.gds scripts/strap_image.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/strap_image.py --gds $< --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --window $(STRAP_WINDOW) --output $@

strap-image: $(BUILD)/topmetal2_space/velour_corr_lp_straps.png

.PHONY: strap-image
