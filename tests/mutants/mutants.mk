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

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# Survivors of release 2.0's draw, patched onto its sources in build/lp/src
# (make lp-sources first). The scopes are those above, and an empty scope
# runs the template's own job. Level, mutant, black boxes, scope
define lp_mutant_rule

prove-mutant-$(2)$(if $(4),-$(4)): tests/mutants/$(2).patch $$(LP_RTL_$(1)) tools/synth.tcl
	THREADS=$$(THREADS) MUTANT_PATCH_ROOT=$$(LP_SRC) MUTANT_JOB_KEYS="$$(MUTANT_KEYS_$(4))" $$(EQUIVALENCE_MUTANT) \
	  $(1) $$< $(MUTANTS_DIR)/$(2)$(if $(4),-$(4)) "$$(LP_RTL_$(1))" "$$(CELL_LIB_slow) $$(SRAM_LIB_slow)" \
	  "$$(TECH_LEFS)" $$(SDC_$(1)) "$(3)"

.PHONY: prove-mutant-$(2)$(if $(4),-$(4))

endef

# Gated registers whose mutant changes only what they load while test_enable
# holds the gate open
LP_MUTANTS_functional_corr_sw := lp_start_epoch_hold lp_cs_rdata_tag

$(foreach m,$(LP_MUTANTS_functional_corr_sw),$(eval $(call lp_mutant_rule,corr_sw,$(m),,)))
$(foreach m,$(LP_MUTANTS_functional_corr_sw),$(eval $(call lp_mutant_rule,corr_sw,$(m),,functional)))

# Registers without their reset, whose value before the first load no
# functional path reads. The proofs of sts_batches ended undecided and are
# kept as the record; the status reset check kills it in test mode (below)
LP_MUTANTS_reset_corr_sw     := lp_sts_batches_no_reset
LP_MUTANTS_reset_velour_corr := lp_isolation_cfg_req_no_reset

$(foreach m,$(LP_MUTANTS_reset_corr_sw),$(eval $(call lp_mutant_rule,corr_sw,$(m),,functional)))
$(foreach m,$(LP_MUTANTS_reset_corr_sw),$(eval $(call lp_mutant_rule,corr_sw,$(m),,functionalhold)))
$(foreach m,$(LP_MUTANTS_reset_velour_corr),$(eval $(call lp_mutant_rule,velour_corr,$(m),$(BLACKBOX_velour_corr),functionalhold)))

# The partition with every unit but the sequencer as a black box, so that
# the search for a relation has the sequencer's registers alone. Test
# inputs held as in the functional scope
LP_LEAN_BOXES_corr_sw := sample_fifo batch_buffer replica_gen delay_line replica_window sample_select \
                         carrier_wipe lane_array coherent_store dump_power code_store

$(foreach m,$(LP_MUTANTS_reset_corr_sw),$(eval $(call lp_mutant_rule,corr_sw,$(m),$(LP_LEAN_BOXES_corr_sw),lean)))

# Mutants that hold a clock gate open. The gating check on a patched copy of
# release 2.0's sources must fail on the gate named here, above its limit,
# while the bench passes
LP_GATING_lp_delay_out_load     := u_sw\.u_delay_line\.g_line\[0\]\.u_out_gate
LP_GATING_lp_acc_high_load      := u_sw\.u_lane_array\.g_lane\[20\]\.u_acc_high_gate
LP_GATING_lp_dump_stamp_settled := u_sw\.u_dump_stamp_gate
LP_MUTANTS_gating               := lp_delay_out_load lp_acc_high_load lp_dump_stamp_settled

gating-check-mutant-%: override THREADS = $(GATING_THREADS)

gating-check-mutant-%: tests/mutants/%.patch $(GATING_INPUTS)
	@test -n '$(LP_GATING_$*)' || { echo "no gate listed for mutant $*"; exit 1; }
	rm -rf $(GATING_DIR)/mutants/$*
	mkdir -p $(GATING_DIR)/mutants/$*
	cp -r $(GATING_SRC) $(GATING_DIR)/mutants/$*/src
	patch -p1 -d $(GATING_DIR)/mutants/$*/src --batch --forward --no-backup-if-mismatch < $<
	$(call gating_run,$(GATING_DIR)/mutants/$*,$(GATING_DIR)/mutants/$*/src)
	grep -E '^FAIL' $(GATING_DIR)/mutants/$*/check.log || true
	if $(call gating_passed,$(GATING_DIR)/mutants/$*); then \
	  echo "gating check passed mutant $*"; exit 1; \
	fi
	grep -q '^BENCH PASS' $(GATING_DIR)/mutants/$*/run.log
	grep -qE '^FAIL .* $(LP_GATING_$*) (rounds|dump) [0-9.]+% .* above' $(GATING_DIR)/mutants/$*/check.log
	@echo "gating check failed mutant $*, as it must"

# One workload run at a time, each on GATING_THREADS
.NOTPARALLEL: gating-check-mutants

gating-check-mutants: $(addprefix gating-check-mutant-,$(LP_MUTANTS_gating))

.PHONY: gating-check-mutants

# A mutant that holds no gate open must fail its kill target
gating-check-mutants-selftest: tests/mutants/lp_cs_rdata_tag.patch $(GATING_INPUTS)
	mkdir -p $(GATING_DIR)/mutants
	if $(MAKE) --no-print-directory gating-check-mutant-lp_cs_rdata_tag \
	     'LP_GATING_lp_cs_rdata_tag=u_sw\.u_code_store\.u_rdata_gate' > $(GATING_DIR)/mutants/selftest.log 2>&1; then \
	  echo "kill target passed a mutant that holds no gate open"; exit 1; \
	fi
	grep -q '^gating check passed mutant lp_cs_rdata_tag' $(GATING_DIR)/mutants/selftest.log
	@echo "kill target failed on a mutant that holds no gate open, as it must"

.PHONY: gating-check-mutants-selftest

# ----------------------------------------------------------------------------
# Killed by the status reset check
# ----------------------------------------------------------------------------

# Status registers without their reset. The status reset check on a patched
# copy of release 2.0's sources must fail, and every failure must be a
# reading of the counter named here
LP_STATUS_lp_sts_batches_no_reset := BATCHES
LP_MUTANTS_status                 := lp_sts_batches_no_reset

# The release whose sources the mutants patch, release 2.0 unless given
STATUS_MUTANT_DIR ?= $(LP_DIR)
STATUS_MUTANT_SRC ?= $(LP_SRC)
STATUS_MUTANT_OUT ?= $(STATUS_RESET_DIR)/mutants

status-reset-check-mutant-%: override THREADS = $(STATUS_RESET_THREADS)

status-reset-check-mutant-%: tests/mutants/%.patch $(STATUS_MUTANT_SRC)/patched.md5 $(STATUS_MUTANT_DIR)/designs/design.json $(STATUS_RESET_INPUTS)
	@test -n '$(LP_STATUS_$*)' || { echo "no counter listed for mutant $*"; exit 1; }
	rm -rf $(STATUS_MUTANT_OUT)/$*
	mkdir -p $(STATUS_MUTANT_OUT)/$*
	cp -r $(STATUS_MUTANT_SRC) $(STATUS_MUTANT_OUT)/$*/src
	patch -p1 -d $(STATUS_MUTANT_OUT)/$*/src --batch --forward --no-backup-if-mismatch < $<
	$(call status_reset_run,$(STATUS_MUTANT_OUT)/$*,$(STATUS_MUTANT_DIR)/designs/design.json,$(STATUS_MUTANT_SRC),$(STATUS_MUTANT_OUT)/$*/src)
	if $(call status_reset_passed,$(STATUS_MUTANT_OUT)/$*); then \
	  echo "status reset check passed mutant $*"; exit 1; \
	fi
	grep -qE '^FAIL [0-9]+ failures in [0-9]+ readings$$' $(STATUS_MUTANT_OUT)/$*/run.log
	if grep -E '^(FAIL|ERROR) ' $(STATUS_MUTANT_OUT)/$*/run.log \
	     | grep -vE '^FAIL ([0-9]+ failures in |[^:]*: $(LP_STATUS_$*) reads 0x[0-9a-fx]+ \(PSLVERR [01]\), expected)'; then \
	  echo "status reset check failed mutant $* for another reason"; exit 1; \
	fi
	@echo "status reset check failed mutant $* on $(LP_STATUS_$*), as it must"

status-reset-check-mutants: $(addprefix status-reset-check-mutant-,$(LP_MUTANTS_status))

.PHONY: status-reset-check-mutants
