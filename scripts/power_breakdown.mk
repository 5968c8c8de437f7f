# ============================================================================
# power_breakdown.mk
# Power of the sign-off runs by group and unit
# ============================================================================

BREAKDOWN_PARTITION      ?= $(BUILD)/signoff/corr_sw_metal
BREAKDOWN_PARTITION_DUMP ?= $(BUILD)/signoff/corr_sw_metal_dump
BREAKDOWN_TOP            ?= $(BUILD)/signoff/velour_corr_metal
BREAKDOWN_TOP_DUMP       ?= $(BUILD)/signoff/velour_corr_metal_dump
BREAKDOWN_OUT      ?= $(BUILD)/power/breakdown.rst

# Waiting is read from the lanes' busy flag and the sequencer's state
# (WAIT is 3'b011); the watched registers are the lanes' and the dump's
BREAKDOWN_WAIT  := 'u_lane_array\.busy.*\.Q' 'u_sequencer\.state\[\d\].*\.Q'
BREAKDOWN_WATCH := 'u_lane_array\.g_lane\[\*\]\.u_lane\.(shadow|shadow_tap|acc_i|acc_q|tap)' \
               'u_replica_window\.window' 'u_dump_power\.(square|square_i|dump_power|hold_i|hold_q)'

power-breakdown:
	python3 scripts/power_breakdown.py \
	  --partition $(BREAKDOWN_PARTITION) --partition-dump $(BREAKDOWN_PARTITION_DUMP) \
	  --top $(BREAKDOWN_TOP) --top-dump $(BREAKDOWN_TOP_DUMP) \
	  $(addprefix --wait ,$(BREAKDOWN_WAIT)) $(addprefix --watch ,$(BREAKDOWN_WATCH)) \
	  --out $(BREAKDOWN_OUT)

# The partition's report with 1 mW more clock power than its cells hold:
# the breakdown must refuse it
BREAKDOWN_BAD := $(BUILD)/selftest/power_breakdown

power-breakdown-selftest:
	rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)/partition
	for part in activity layout power; do ln -s $(abspath $(BREAKDOWN_PARTITION))/$$part $(BREAKDOWN_BAD)/partition/$$part; done
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["clock_power_mw"] += 1.0; r["figures"]["power_mw"] += 1.0; json.dump(r, open(sys.argv[2], "w"))' \
	  $(BREAKDOWN_PARTITION)/report.json $(BREAKDOWN_BAD)/partition/report.json
	if python3 scripts/power_breakdown.py --partition $(BREAKDOWN_BAD)/partition \
	  --partition-dump $(BREAKDOWN_PARTITION_DUMP) --top $(BREAKDOWN_TOP) --top-dump $(BREAKDOWN_TOP_DUMP) \
	  --out $(BREAKDOWN_BAD)/breakdown.rst > $(BREAKDOWN_BAD)/breakdown.log; then \
	  echo "power breakdown passed a report that its cells do not add up to"; exit 1; \
	fi
	grep -E 'MISMATCH|FAIL' $(BREAKDOWN_BAD)/breakdown.log
	@echo "power breakdown refused the altered report, as it must"

.PHONY: power-breakdown power-breakdown-selftest
