# ============================================================================
# corr_sw_lp.files.toml
# Sources and layout of the partition's release 2.0, shared by its runs
# ============================================================================
# The RTL with release 1.2's three patches and the clock-gating patch, its
# synthesis, and the new implementation from it (flow/lp.mk)
design = "build/lp/designs/corr_sw.json"

[files]
synth = "build/lp/corr_sw/synth/corr_sw.v"
def   = "build/lp/corr_sw/final/corr_sw.def"
gds   = "build/lp/corr_sw/final/corr_sw.gds"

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
