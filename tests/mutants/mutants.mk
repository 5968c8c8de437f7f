# ============================================================================
# mutants.mk
# Equivalence proofs of surviving mutants
# ============================================================================

MUTANTS_DIR := $(BUILD)/mutants

# Proved at the partition's ports
MUTANTS_corr_sw     := sw_out_high_load delay_line_out_load

# Proved at the top's ports, with the partition as a black box
MUTANTS_velour_corr := incoherent_buffer_ren isolation_cfg_req_no_reset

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

# ----------------------------------------------------------------------------
# Constrained scopes
# ----------------------------------------------------------------------------

# The same proofs with the test inputs held at their functional values
# (test_mode and scan_en 0). A pass under these keys says less than a pass
# above: it covers functional operation, not test mode. Out folder
# NAME-SCOPE
MUTANT_KEYS_functional := constants: {scan_en: 0, test_mode: 0}

MUTANTS_functional_corr_sw     := sw_out_high_load delay_line_out_load
MUTANTS_functional_velour_corr := incoherent_buffer_ren isolation_cfg_req_no_reset
MUTANTS_functional_flat        := sw_cs_rdata_no_reset sw_cs_rdata_tag

# Level, mutant, black boxes, scope
define mutant_scope_rule

prove-mutant-$(2)-$(4): tests/mutants/$(2).patch $$(RTL_$(1)) tools/synth.tcl
	THREADS=$$(THREADS) MUTANT_JOB_KEYS="$$(MUTANT_KEYS_$(4))" $$(EQUIVALENCE_MUTANT) $(1) $$< $(MUTANTS_DIR)/$(2)-$(4) \
	  "$$(RTL_$(1))" "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" "$$(TECH_LEFS)" $$(SDC_$(1)) "$(3)"

.PHONY: prove-mutant-$(2)-$(4)

endef

$(foreach m,$(MUTANTS_functional_corr_sw),$(eval $(call mutant_scope_rule,corr_sw,$(m),,functional)))
$(foreach m,$(MUTANTS_functional_velour_corr),$(eval $(call mutant_scope_rule,velour_corr,$(m),$(BLACKBOX_velour_corr),functional)))
$(foreach m,$(MUTANTS_functional_flat),$(eval $(call mutant_scope_rule,velour_corr,$(m),,functional)))

# ----------------------------------------------------------------------------
# Bench runs on a mutant
# ----------------------------------------------------------------------------

# make mutant-run-NAME MUTANT_RUN=apb runs one run of the testbench on a copy
# of the sources with the mutant applied, in four states; MUTANT_SOURCES=1.1
# takes release 1.1's patched sources (make eco-sources first) in place of
# the released ones, and NAME none runs the sources as they are. The RTL's
# assertions stay in, so a line of the log names each failed assertion
# apart from the bench's own FAIL lines
MUTANT_RUN         ?= apb
MUTANT_SOURCES     ?= 1.0
MUTANT_ROOT_1.0    := .
MUTANT_ROOT_1.1    := $(ECO_SRC)
MUTANT_SIM_DIR      = $(MUTANTS_DIR)/sim/$(1)-$(MUTANT_SOURCES)

mutant-run-%: FORCE
	rm -rf $(call MUTANT_SIM_DIR,$*)
	mkdir -p $(call MUTANT_SIM_DIR,$*)/src
	cp -r $(addprefix $(MUTANT_ROOT_$(MUTANT_SOURCES))/,rtl model tb) $(call MUTANT_SIM_DIR,$*)/src/
	$(if $(filter none,$*),,patch -d $(call MUTANT_SIM_DIR,$*)/src -p1 --no-backup-if-mismatch < tests/mutants/$*.patch)
	{ printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS); \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sys.argv[2] + "/" + f for f in d["files"] + d["bench"]["files"]))' \
	    design.json $(call MUTANT_SIM_DIR,$*)/src; } > $(call MUTANT_SIM_DIR,$*)/files.f
	$(call SIMULATE,$(call MUTANT_SIM_DIR,$*)/files.f,$(call MUTANT_SIM_DIR,$*),velour_corr_tb) +test=$(MUTANT_RUN) \
	  > $(call MUTANT_SIM_DIR,$*)/$(MUTANT_RUN).log 2>&1 || true
	@grep -E '^(PASS|FAIL|BENCH|run )|ProcAssertFail|Error|error:' $(call MUTANT_SIM_DIR,$*)/$(MUTANT_RUN).log | head -20

# The flat proofs again with the partition's modules other than the code
# store, and the top's modules off the code-store path, as black boxes, so
# that only the code store, the partition's boundary registers and resets,
# the isolation, the bridge, the register file and the power sequencer are
# compared in full. A box's outputs are free and its inputs are compared,
# so a pass here is a pass of the whole design. Test inputs held as above
LEAN_BOXES := sample_fifo batch_buffer corr_sequencer replica_gen delay_line replica_window sample_select \
              carrier_wipe lane_array coherent_store dump_power status_snapshot epoch_timebase steering \
              config_port incoherent_sum stream_out
MUTANT_KEYS_lean   := $(MUTANT_KEYS_functional)
MUTANTS_lean_flat  := sw_cs_rdata_no_reset sw_cs_rdata_tag

$(foreach m,$(MUTANTS_lean_flat),$(eval $(call mutant_scope_rule,velour_corr,$(m),$(LEAN_BOXES),lean)))

# The lean scope with race: hold, under which an edge does not count as a
# clear ends. With test_mode held at 0 every clear of the design comes from
# a synchronizer and ends after an edge, never on one
MUTANT_KEYS_leanhold  := $(MUTANT_KEYS_functional); race: hold
MUTANTS_leanhold_flat := sw_cs_rdata_no_reset sw_cs_rdata_tag

$(foreach m,$(MUTANTS_leanhold_flat),$(eval $(call mutant_scope_rule,velour_corr,$(m),$(LEAN_BOXES),leanhold)))

# The functional scope with race: hold, for the mutants proved with their
# level's own boxes
MUTANT_KEYS_functionalhold          := $(MUTANT_KEYS_leanhold)
MUTANTS_functionalhold_corr_sw      := sw_out_high_load delay_line_out_load
MUTANTS_functionalhold_velour_corr  := isolation_cfg_req_no_reset

$(foreach m,$(MUTANTS_functionalhold_corr_sw),$(eval $(call mutant_scope_rule,corr_sw,$(m),,functionalhold)))
$(foreach m,$(MUTANTS_functionalhold_velour_corr),$(eval $(call mutant_scope_rule,velour_corr,$(m),$(BLACKBOX_velour_corr),functionalhold)))
