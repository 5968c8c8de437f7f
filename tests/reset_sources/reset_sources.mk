# ============================================================================
# reset_sources.mk
# Reset synchronizers and reset crossings of the top's registers
# ============================================================================

# The reset pin of every register that the rules name is traced back to its
# reset synchronizers in the final netlist of the top, and the next state of
# every register under a crossing line back to the registers that load it
RESET_SOURCES_RULES  := tests/reset_sources/velour_corr.rules
RESET_SOURCES_SCRIPT := scripts/reset_sources.py
RESET_SOURCES_DIR     = $(BUILD)/checks/reset_sources
RESET_SOURCES_RUN     = python3 $(RESET_SOURCES_SCRIPT) --rules $(RESET_SOURCES_RULES) --liberty $(CELL_LIB_typ)

reset-sources: $(velour_corr_DIR)/final/velour_corr.v $(RESET_SOURCES_RULES) $(RESET_SOURCES_SCRIPT)
	mkdir -p $(RESET_SOURCES_DIR)
	$(RESET_SOURCES_RUN) --netlist $< | tee $(RESET_SOURCES_DIR)/reset_sources.log

# Failing cases: the timebase's acknowledge reset by presetn's clk reset
# again, and the error response loaded from the live clk-ready status again
reset-sources-selftest: $(velour_corr_DIR)/final/velour_corr.v $(RESET_SOURCES_RULES) $(RESET_SOURCES_SCRIPT) \
                        tests/cases/reset_sources_bad/rewire.py tests/cases/reset_sources_bad/cancel_rewire.py
	mkdir -p $(RESET_SOURCES_DIR)/selftest
	python3 tests/cases/reset_sources_bad/rewire.py $< $(RESET_SOURCES_DIR)/selftest/velour_corr.v
	if $(RESET_SOURCES_RUN) --netlist $(RESET_SOURCES_DIR)/selftest/velour_corr.v \
	     > $(RESET_SOURCES_DIR)/selftest/reset_sources.log; then \
	  echo "reset source check passed the timebase on presetn"; exit 1; \
	fi
	grep -q '^FAIL u_epoch_timebase\.\*: 1 of .* u_epoch_timebase\.commit_ack.*(u_clk_apb_rst)' $(RESET_SOURCES_DIR)/selftest/reset_sources.log
	@echo "reset source check failed the timebase on presetn, as it must"
	python3 tests/cases/reset_sources_bad/cancel_rewire.py $< $(RESET_SOURCES_DIR)/selftest/velour_corr_cancel.v
	if $(RESET_SOURCES_RUN) --netlist $(RESET_SOURCES_DIR)/selftest/velour_corr_cancel.v \
	     > $(RESET_SOURCES_DIR)/selftest/reset_crossings.log; then \
	  echo "reset crossing check passed the error response on the live status"; exit 1; \
	fi
	grep -q '^FAIL crossing u_regfile\.pslverr: kept through rst_n, loaded from u_regfile\.u_status_sync\.q\[0[],-].*rst_n clears between pclk edges' \
	  $(RESET_SOURCES_DIR)/selftest/reset_crossings.log
	@echo "reset crossing check failed the error response on the live status, as it must"

.PHONY: reset-sources reset-sources-selftest
