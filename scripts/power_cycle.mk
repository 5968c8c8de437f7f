# ============================================================================
# power_cycle.mk
# Power-cycle simulation of the final netlists
# ============================================================================

POWER_DIR      := $(CHECKS_DIR)/power_cycle
POWER_SW        = $(CHECK_FINAL_corr_sw)/corr_sw.v
POWER_TOP       = $(CHECK_FINAL_velour_corr)/velour_corr.v
POWER_SCRIPT   := tests/power_cycle/power_netlists.py
# A release with other sizes takes the package, model and bench components
# from its own patched copy (POWER_SRC, a folder with a trailing slash)
POWER_SRC      ?=
POWER_BENCH    := $(addprefix $(POWER_SRC),rtl/velour_pkg.sv model/velour_model_pkg.sv tb/velour_tb_pkg.sv \
                  tb/apb_master.sv tb/stream_sink.sv tb/power_regulator.sv) tests/power_cycle/switched_cells.sv \
                  tests/power_cycle/power_cycle_tb.sv

# Netlists, probes and file list of one run: folder, further options
define power_setup
	@mkdir -p $(1)
	python3 $(POWER_SCRIPT) --partition $(POWER_SW) --top $(POWER_TOP) \
	  --cells $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $(1) $(2) | tee $(1)/netlists.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(1)/corr_sw_switched.v $(1)/velour_corr.v $(POWER_BENCH) > $(1)/files.f
endef

power_run = $(call SIMULATE_GATES,$(1)/files.f,$(1),power_cycle_tb) > $(1)/power.log 2>&1

power-cycle: $(POWER_SW) $(POWER_TOP) $(POWER_SCRIPT) $(POWER_BENCH)
	$(call power_setup,$(POWER_DIR))
	start=$$SECONDS; \
	$(call power_run,$(POWER_DIR)) || status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE)' $(POWER_DIR)/power.log || true; \
	echo "power cycle: $$((SECONDS - start)) s"; \
	test -z "$$status" && grep -q '^PASS all' $(POWER_DIR)/power.log

# The top with the partition's sample-side reset taken from the port, so that
# it misses the partition reset at power-up: R8 must fail
POWER_SELFTEST := $(BUILD)/checks/selftest/power_cycle
POWER_EDITS    := tests/cases/power_cycle_bad/netlist_edits.txt

power-cycle-selftest: $(POWER_SW) $(POWER_TOP) $(POWER_SCRIPT) $(POWER_BENCH) $(POWER_EDITS)
	$(call power_setup,$(POWER_SELFTEST),--edits $(POWER_EDITS))
	if $(call power_run,$(POWER_SELFTEST)); then \
	  grep -E '^(PASS|FAIL)' $(POWER_SELFTEST)/power.log || true; \
	  echo "power cycle passed a sample side without the partition reset"; exit 1; \
	fi
	grep -E '^(PASS|FAIL)' $(POWER_SELFTEST)/power.log
	grep -q '^FAIL R8 sample side' $(POWER_SELFTEST)/power.log
	! grep -q '^PASS all' $(POWER_SELFTEST)/power.log
	@echo "power cycle failed the sample side without the partition reset, as it must"

# ----------------------------------------------------------------------------
# Sample 0 moved one edge
# ----------------------------------------------------------------------------

# Copies of the partition with the sample side's enable through one flop
# (early) or three (late, a spare flop as the middle stage). Each run must
# reach its verdict and fail both starts on the sample 0 check, in the
# direction of the move. A compile error or a crash leaves no verdict, so it
# is no catch
POWER_ZERO_DIR   := $(BUILD)/checks/selftest/power_cycle_sample_zero
POWER_ZERO_CASES := late early
POWER_ZERO_ERROR := sample 0 not taken on the second sample_clk edge after the enable; the first packet puts it 1 edge

power_zero_direction = $(if $(filter late,$(1)),later,earlier)

power-cycle-sample-zero-selftest-%: tests/cases/power_cycle_sample_zero_bad/sample_zero_%.txt \
    $(POWER_SW) $(POWER_TOP) $(POWER_SCRIPT) $(POWER_BENCH)
	rm -rf $(POWER_ZERO_DIR)/$*
	$(call power_setup,$(POWER_ZERO_DIR)/$*,--partition-edits $<)
	start=$$SECONDS; status=0; \
	$(call power_run,$(POWER_ZERO_DIR)/$*) || status=$$?; \
	echo $$status > $(POWER_ZERO_DIR)/$*/status; \
	echo "power cycle, sample 0 one edge $(call power_zero_direction,$*): $$((SECONDS - start)) s"
	grep -E '^(PASS|FAIL)|sample 0' $(POWER_ZERO_DIR)/$*/power.log || true
	if ! grep -q -e '^PASS all' -e 'power cycle failed in [0-9]* parts' $(POWER_ZERO_DIR)/$*/power.log; then \
	  echo "power cycle stopped before its verdict with sample 0 one edge $(call power_zero_direction,$*)"; exit 1; \
	fi
	if grep -q '^PASS all' $(POWER_ZERO_DIR)/$*/power.log; then \
	  echo "power cycle passed sample 0 one edge $(call power_zero_direction,$*)"; exit 1; \
	fi
	test "$$(cat $(POWER_ZERO_DIR)/$*/status)" -ne 0
	grep -q '^FAIL sample 0: ' $(POWER_ZERO_DIR)/$*/power.log
	for start in 'before presetn' 'delays 32 and 4000'; do \
	  grep -q ": $$start: $(POWER_ZERO_ERROR) $(call power_zero_direction,$*)$$" $(POWER_ZERO_DIR)/$*/power.log || \
	    { echo "start $$start: no sample 0 error one edge $(call power_zero_direction,$*)"; exit 1; }; \
	done
	@echo "power cycle failed sample 0 one edge $(call power_zero_direction,$*), as it must"

power-cycle-sample-zero-selftest: $(addprefix power-cycle-sample-zero-selftest-,$(POWER_ZERO_CASES))

.PHONY: power-cycle power-cycle-selftest power-cycle-sample-zero-selftest
