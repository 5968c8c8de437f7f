# ============================================================================
# corr_sw_l64.files.toml
# Sources and layout of the partition's release 3.0, shared by its runs
# ============================================================================
# Release 2.0's sources with LAGS = 64, their synthesis, and the
# implementation on the derivative's own outline (flow/l64.mk)
design = "build/l64/designs/corr_sw.json"

[files]
synth = "build/l64/corr_sw/synth/corr_sw.v"
def   = "build/l64/corr_sw/final/corr_sw.def"
gds   = "build/l64/corr_sw/final/corr_sw.gds"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.u_enable_sync.q"]
reason = "the sample side's enable as it sees it, back into clk, so that a start waits until the sample side has seen the last stop"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# As at the earlier releases, the kit's extra rules run on their own
[decks]
extra_rules = false
