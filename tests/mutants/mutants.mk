# ============================================================================
# mutants.mk
# Equivalence proofs of surviving mutants
# ============================================================================

MUTANTS_DIR := $(BUILD)/mutants

# Proved at the partition's ports
MUTANTS_corr_sw     := sw_out_high_load delay_line_out_load

# Proved at the top's ports, with the partition as a black box
MUTANTS_velour_corr := incoherent_buffer_ren

# Proved at the top's ports through the partition's RTL, because the
# partition's own ports show them
MUTANTS_flat        := sw_cs_rdata_no_reset sw_cs_rdata_tag

# Level, mutant, black boxes
define mutant_rule

prove-mutant-$(2): tests/mutants/$(2).patch $$(RTL_$(1)) tools/synth.tcl
	THREADS=$$(THREADS) $$(EQUIVALENCE_MUTANT) $(1) $$< $(MUTANTS_DIR)/$(2) "$$(RTL_$(1))" \
	  "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" "$$(TECH_LEFS)" $$(SDC_$(1)) "$(3)"

.PHONY: prove-mutant-$(2)

endef

$(foreach m,$(MUTANTS_corr_sw),$(eval $(call mutant_rule,corr_sw,$(m),)))
$(foreach m,$(MUTANTS_velour_corr),$(eval $(call mutant_rule,velour_corr,$(m),$(BLACKBOX_velour_corr))))
$(foreach m,$(MUTANTS_flat),$(eval $(call mutant_rule,velour_corr,$(m),)))

# Each proof passes only on exit 0, and a budget that runs out is a failure
prove-mutants: $(foreach m,$(MUTANTS_corr_sw) $(MUTANTS_velour_corr) $(MUTANTS_flat),prove-mutant-$(m))

.PHONY: prove-mutants
