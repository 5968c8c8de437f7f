# ============================================================================
# corr_sw_metal.toml
# Sign-off of the partition's release 1.2 metal change
# ============================================================================
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.sources.toml",
           "signoff/corr_sw_metal.frozen.toml"]

# The RTL with all three patches, its synthesis, and the layout that the
# metal change made of release 1.1's final database
design = "build/eco2/designs/corr_sw.json"

[files]
synth = "build/eco2/corr_sw/synth/corr_sw.v"
def   = "build/eco2/corr_sw/final/corr_sw.def"
gds   = "build/eco2/corr_sw/final/corr_sw.gds"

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
