# ============================================================================
# corr_sw.common.toml
# Sign-off settings of the switched partition, shared by its runs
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
sdc  = ["constraints/corr_sw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corr_sw_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's budgets, its boundary registers, clamps and wires.
[[timing.port]]
name      = "sample_*"
modes     = ["func"]
input_ns  = [0.0, 30.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = "sample_*"
modes     = ["shift"]
input_ns  = [0.0, 12.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 13.0]
output_ns = [0.0, 13.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = "*"
input_ns  = [0.0, 1.5]
output_ns = [-0.1, 1.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# ----------------------------------------------------------------------------
# Memories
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
# The top's workload, with the partition's supplies fed on its TopMetal1 pins
# right below the top's TopMetal2 taps (partition coordinates).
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
from   = ["rst_n", "sample_rst_n"]
reason = "in test mode each reset comes straight from its port, past its synchronizer, so that shift never pulses it"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "sample_rst_n"]
reason = "asynchronous partition resets, released through the clk and sample_clk reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.wr_gray"]
reason = "Gray write pointer of the sample FIFO, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.rd_gray"]
reason = "Gray read pointer of the sample FIFO, into sample_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.sampling"]
reason = "the sequencer's enable level for the sample side, into sample_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_sample.stages"]
reason = "the sample side's released reset, seen in clk so that the FIFO's read side holds while the sample side is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and held until the read pointer has passed them"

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
