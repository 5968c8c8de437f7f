# ============================================================================
# checks.mk
# Scan shift and reset checks by simulation
# ============================================================================

CHECKS_DIR   := $(BUILD)/checks
CELL_MODELS  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS  := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach t,$(SRAM_TYPES),$(KIT)/sg13g2_sram/verilog/$(call SRAM_NAME,$(t)).v)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Placed netlists by default. The final netlists take the same chain lists:
# make scan-shift SCAN_STAGE=final
SCAN_STAGE   ?= place
SCAN_NETLIST_corr_sw     = $(if $(filter final,$(SCAN_STAGE)),$(CHECK_FINAL_corr_sw)/corr_sw.v,$(corr_sw_DIR)/place/corr_sw_placed.v)
SCAN_NETLIST_velour_corr = $(if $(filter final,$(SCAN_STAGE)),$(CHECK_FINAL_velour_corr)/velour_corr.v,$(velour_corr_DIR)/place/velour_corr_placed.v)
SCAN_CHAINS_corr_sw      = $(corr_sw_DIR)/place/corr_sw_chains.txt
SCAN_CHAINS_velour_corr  = $(velour_corr_DIR)/place/velour_corr_chains.txt

# The top's chains 0 to 6 run through the partition instance
SCAN_LISTS_corr_sw       = --list $(SCAN_CHAINS_corr_sw)
SCAN_LISTS_velour_corr   = --list $(SCAN_CHAINS_velour_corr) --list $(SCAN_CHAINS_corr_sw):u_sw
SCAN_GATES_corr_sw       = $(SCAN_NETLIST_corr_sw)
SCAN_GATES_velour_corr   = $(SCAN_NETLIST_corr_sw) $(SCAN_NETLIST_velour_corr)
SCAN_BENCH               = tests/scan_shift/scan_harness_$(1).sv tests/scan_shift/scan_shift_tb.sv

# Chain table and file list of one run: level, folder, further options
define scan_setup
	@mkdir -p $(2)
	python3 scripts/scan_chains.py $(SCAN_LISTS_$(1)) $(foreach n,$(SCAN_GATES_$(1)),--netlist $(n)) \
	  --out $(2)/scan_chains.svh $(3) | tee $(2)/chains.log
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_GATES_$(1)) $(call SCAN_BENCH,$(1)) > $(2)/files.f
endef

define scan_rules

scan-shift-$(1): $$(SCAN_GATES_$(1)) $$(SCAN_CHAINS_$(1)) scripts/scan_chains.py $$(call SCAN_BENCH,$(1))
	$$(call scan_setup,$(1),$(CHECKS_DIR)/scan/$(1)-$$(SCAN_STAGE))
	start=$$$$SECONDS; \
	$$(call SIMULATE_GATES,$(CHECKS_DIR)/scan/$(1)-$$(SCAN_STAGE)/files.f,$(CHECKS_DIR)/scan/$(1)-$$(SCAN_STAGE),scan_shift_tb) \
	  > $(CHECKS_DIR)/scan/$(1)-$$(SCAN_STAGE)/shift.log 2>&1 || status=$$$$?; \
	grep -E '^(PASS|FAIL|FIGURE)' $(CHECKS_DIR)/scan/$(1)-$$(SCAN_STAGE)/shift.log || true; \
	echo "scan shift of $(1) ($$(SCAN_STAGE)): $$$$((SECONDS - start)) s"; \
	test -z "$$$$status" && grep -q '^PASS all' $(CHECKS_DIR)/scan/$(1)-$$(SCAN_STAGE)/shift.log

.PHONY: scan-shift-$(1)

endef

$(eval $(call scan_rules,corr_sw))
$(eval $(call scan_rules,velour_corr))

scan-shift: scan-shift-corr_sw scan-shift-velour_corr

# The top's chain lists with one flop left out of chain 8 and a pair of
# chain 3 swapped: exactly those two chains must fail
SCAN_SELFTEST := $(CHECKS_DIR)/selftest/scan_shift

scan-shift-selftest: $(SCAN_GATES_velour_corr) $(SCAN_CHAINS_velour_corr) $(SCAN_CHAINS_corr_sw) \
    scripts/scan_chains.py $(call SCAN_BENCH,velour_corr) tests/cases/scan_shift_bad/chain_edits.txt
	$(call scan_setup,velour_corr,$(SCAN_SELFTEST),--edits tests/cases/scan_shift_bad/chain_edits.txt)
	if $(call SIMULATE_GATES,$(SCAN_SELFTEST)/files.f,$(SCAN_SELFTEST),scan_shift_tb) > $(SCAN_SELFTEST)/shift.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(SCAN_SELFTEST)/shift.log || true; echo "scan shift passed bad chain lists"; exit 1; \
	fi
	grep -E '^(PASS|FAIL)' $(SCAN_SELFTEST)/shift.log
	test "$$(grep -c '^FAIL chain' $(SCAN_SELFTEST)/shift.log)" -eq 2
	grep -q '^FAIL chain 8:' $(SCAN_SELFTEST)/shift.log
	grep -q '^FAIL chain 3:' $(SCAN_SELFTEST)/shift.log
	@echo "scan shift failed chains 3 and 8 of the bad lists, as it must"

.PHONY: scan-shift scan-shift-selftest

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------

# The top's RTL in four states with the kit's models for its instantiated
# cells and SRAMs
RESET_DIR    := $(CHECKS_DIR)/reset
RESET_BENCH  := tests/reset_xcheck/reset_xcheck_tb.sv

# File list and run, as one command: folder, RTL files
reset_run = mkdir -p $(1) && printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) $(RESET_BENCH) > $(1)/files.f && \
  $(call SIMULATE,$(1)/files.f,$(1),reset_xcheck_tb) > $(1)/reset.log 2>&1

RESET_RTL    := $(RTL_velour_corr)

reset-xcheck: $(RESET_RTL) $(RESET_BENCH)
	$(call reset_run,$(RESET_DIR),$(RESET_RTL)) || status=$$?; \
	grep -E '^(PASS|FAIL|UNKNOWN|FIGURE)' $(RESET_DIR)/reset.log || true; \
	test -z "$$status" && grep -q '^PASS all' $(RESET_DIR)/reset.log

# The stream output with m_axis_tvalid left without reset must fail
RESET_SELFTEST := $(CHECKS_DIR)/selftest/reset
RESET_PATCH    := tests/cases/reset_xcheck_bad/stream_out_tvalid_no_reset.patch

reset-xcheck-selftest: $(RTL_velour_corr) $(RESET_BENCH) $(RESET_PATCH)
	mkdir -p $(RESET_SELFTEST)
	cp rtl/top/stream_out.sv $(RESET_SELFTEST)/stream_out.sv
	patch --no-backup-if-mismatch $(RESET_SELFTEST)/stream_out.sv < $(RESET_PATCH)
	if $(call reset_run,$(RESET_SELFTEST),$(filter-out rtl/top/stream_out.sv,$(RTL_velour_corr)) $(RESET_SELFTEST)/stream_out.sv); then \
	  grep -E '^(PASS|FAIL)' $(RESET_SELFTEST)/reset.log || true; echo "reset check passed a tvalid without reset"; exit 1; \
	fi
	grep -E '^(PASS|FAIL|UNKNOWN)' $(RESET_SELFTEST)/reset.log
	grep -q '^UNKNOWN m_axis_tvalid' $(RESET_SELFTEST)/reset.log
	@echo "reset check failed the tvalid without reset, as it must"

.PHONY: reset-xcheck reset-xcheck-selftest

# ----------------------------------------------------------------------------
# Gated capture
# ----------------------------------------------------------------------------

# The batch buffer in four states, once with the kit's clock gate and once
# with a model whose gated edge follows the registers stepped on the same clk
# edge. The stamps must match the specification in both runs. Samples change
# on the pop edge, so the late run checks the stamps alone. Release 1.1's
# batch buffer must pass, and release 1.0's, which took the stamp on the edge
# where it stepped, must fail the late run
CAPTURE_DIR      := $(CHECKS_DIR)/gated_capture
CAPTURE_SELFTEST := $(CHECKS_DIR)/selftest/gated_capture
CAPTURE_BENCH    := tests/gated_capture/gated_capture_tb.sv
CAPTURE_LATE     := tests/gated_capture/clock_gate_late.sv
CAPTURE_RTL      := $(ECO_SRC)/rtl/corr_sw/batch_buffer.sv

# File lists and both runs, each with its exit code in a file: folder, batch
# buffer source
define capture_run
	mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) rtl/velour_pkg.sv rtl/common/clock_gate.sv $(2) $(CAPTURE_BENCH) > $(1)/kit.f
	printf '%s\n' rtl/velour_pkg.sv $(CAPTURE_LATE) $(2) $(CAPTURE_BENCH) +stamps_only > $(1)/late.f
	status=0; $(call SIMULATE,$(1)/kit.f,$(1),gated_capture_tb) > $(1)/kit.log 2>&1 || status=$$?; echo $$status > $(1)/kit.status
	status=0; $(call SIMULATE,$(1)/late.f,$(1),gated_capture_tb) > $(1)/late.log 2>&1 || status=$$?; echo $$status > $(1)/late.status
	grep -H -E '^(PASS|FAIL)' $(1)/kit.log $(1)/late.log || true
endef

capture_passed = test "$$(cat $(1)/$(2).status)" -eq 0 && grep -q '^PASS all' $(1)/$(2).log

gated-capture: $(ECO_SRC)/patched.md5 rtl/velour_pkg.sv rtl/common/clock_gate.sv $(CAPTURE_BENCH) $(CAPTURE_LATE)
	$(call capture_run,$(CAPTURE_DIR),$(CAPTURE_RTL))
	$(call capture_passed,$(CAPTURE_DIR),kit)
	$(call capture_passed,$(CAPTURE_DIR),late)

gated-capture-selftest: rtl/velour_pkg.sv rtl/common/clock_gate.sv rtl/corr_sw/batch_buffer.sv $(CAPTURE_BENCH) $(CAPTURE_LATE)
	$(call capture_run,$(CAPTURE_SELFTEST),rtl/corr_sw/batch_buffer.sv)
	$(call capture_passed,$(CAPTURE_SELFTEST),kit)
	if $(call capture_passed,$(CAPTURE_SELFTEST),late); then \
	  echo "gated capture check passed release 1.0's stamp capture"; exit 1; \
	fi
	grep -q '^FAIL stamp: start 0 batch 0 stamped 1' $(CAPTURE_SELFTEST)/late.log
	@echo "gated capture check failed release 1.0's stamp capture, as it must"

.PHONY: gated-capture gated-capture-selftest

# Mutant 99 of release 2.1's draw: the register file's retimed presetn not
# cleared at once at power-on. The bench runs in two states and misses it,
# so the four-state check must fail on APB outputs unknown at power-on
RESET_MUTANT       := $(CHECKS_DIR)/mutants/reset_retime_clear
RESET_MUTANT_PATCH := tests/mutants/lp_retime_clear_stuck.patch

reset-xcheck-mutant: $(LP_SRC)/patched.md5 $(RESET_BENCH) $(RESET_MUTANT_PATCH)
	rm -rf $(RESET_MUTANT)
	mkdir -p $(RESET_MUTANT)
	cp $(LP_SRC)/rtl/top/velour_corr.sv $(RESET_MUTANT)/velour_corr.sv
	patch --no-backup-if-mismatch $(RESET_MUTANT)/velour_corr.sv < $(RESET_MUTANT_PATCH)
	if $(call reset_run,$(RESET_MUTANT),$(filter-out $(LP_SRC)/rtl/top/velour_corr.sv,$(LP_RTL_velour_corr)) $(RESET_MUTANT)/velour_corr.sv); then \
	  grep -E '^(PASS|FAIL)' $(RESET_MUTANT)/reset.log || true; echo "reset check passed the mutant"; exit 1; \
	fi
	grep -E '^(PASS|FAIL|UNKNOWN)' $(RESET_MUTANT)/reset.log
	grep -q '^FAIL power-on: .* unknown' $(RESET_MUTANT)/reset.log
	grep -q '^UNKNOWN s_apb_pready' $(RESET_MUTANT)/reset.log
	@echo "reset check failed the retimed presetn without its clear, as it must"

.PHONY: reset-xcheck-mutant
