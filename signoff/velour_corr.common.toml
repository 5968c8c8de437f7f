# ============================================================================
# velour_corr.common.toml
# Sign-off settings of the top level, shared by its runs
# ============================================================================
# Power window of the workload run: the back-to-back rounds after a dump
# (rounds), or the dump with the readout running (dump, -D window=dump)
[vars]
window = "rounds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/velour_corr_func.sdc"]

[[mode]]
name = "aon"
sdc  = ["constraints/velour_corr_aon.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/velour_corr_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Scan ports carry nothing outside shift and keep a nominal budget there.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "aon"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Memories and the partition
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Taps on the TopMetal2 straps, in die coordinates: VDD_SW and VSS over the
# partition, VDD_AO over the always-on fifth.
[power]
workload = "test=workload"
from_ns  = "${window}_from_ns"
to_ns    = "${window}_to_ns"


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn", "sample_rst_n"]
reason = "in test mode each reset comes straight from its port, past its synchronizer, so that shift never pulses a reset"

[[crossing]]
scheme = "other"
modes  = ["func", "aon"]
from   = ["rst_n", "sample_rst_n"]
to     = ["u_sw.rst_n", "u_sw.sample_rst_n"]
reason = "the partition takes its resets raw, gated by the sequencer's release, and releases them through its own reset synchronizers, which its own run of this check verifies"

[[crossing]]
scheme = "other"
modes  = ["func", "aon"]
from   = ["u_power_sequencer.release_reset"]
reason = "the sequencer's release gates rst_n and sample_rst_n into the partition's reset pins; the partition releases them through its own reset synchronizers, checked at its level"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_sw_ack"]
reason = "the regulator's answer has no fixed phase to pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regfile.run_req", "u_regfile.arm_req", "u_regfile.epoch_req",
          "u_cs_bridge.req", "u_status_snapshot.req", "u_power_sequencer.open"]
reason = "request levels from the register file and the sequencer (pclk) into clk"

[[crossing]]
scheme = "other"
modes  = ["func", "aon"]
from   = ["u_isolation.clamp_engaged"]
to     = ["scan_out*"]
reason = "the clamp enable gates the partition's scan outputs, which carry data only in shift mode, where test_mode holds the clamps open"

[[crossing]]
scheme = "synchroniser"
from   = ["u_run_control.ctl_run", "u_run_control.idle", "u_clk_rst.stages",
          "u_steering.arm_ack", "u_epoch_timebase.commit_ack", "u_cs_bridge.ack",
          "u_status_snapshot.ack", "u_isolation.clamp_engaged", "u_core_monitor.stages"]
reason = "acknowledge and status levels from clk into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.g_channel*.delay", "u_regfile.g_channel*.doppler"]
reason = "steering staging values, held by the arm handshake while the strobe copies them into the active registers"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.cs_addr", "u_regfile.cs_wdata", "u_regfile.cs_write", "u_cs_bridge.*"]
reason = "code-store address, data and read word, held under the bridge's request and acknowledge handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.snap_select", "u_status_snapshot.*"]
reason = "snapshot words, held under the request and acknowledge handshake"

[[crossing]]
scheme = "static"
from   = ["u_regfile.g_channel*.system", "u_regfile.g_channel*.prn", "u_regfile.g_channel*.rate",
          "u_regfile.g_channel*.phase", "u_regfile.g_channel*.ca_bits", "u_regfile.g_channel*.carrier",
          "u_regfile.incoh_epochs"]
reason = "channel configuration, accepted over APB only while the correlator is idle, and read by the config port only after a start"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_apb_paddr[0]", "s_apb_paddr[1]", "s_apb_pprot"]
reason = "every register is a 32-bit word, so the byte-address bits are not decoded, and the protection type does not change any access"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "lane"
text   = ["end else if (tap_shift) begin", "end else if (shadow_shift) begin"]
reason = "the tap and shadow registers are clocked through gates enabled by exactly their load conditions, so the hold arm runs only while test_mode or scan_en holds the gates open"

[[coverage.exclude]]
module = "replica_gen"
text   = ["(work_advance < 4'(WINDOW))"]
reason = "the register file refuses a CODE_RATE above 0.25 chip a sample, so at most eight chips advance within a batch and work_advance stays below WINDOW (9)"
