# ============================================================================
# corr_sw_lp.extra_rules.toml
# The kit's extra DRC rules on the partition's release 2.0
# ============================================================================
# Run with --only drc and an --out of its own, beside corr_sw_lp.toml
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.sources.toml"]
name    = "corr_sw_lp_extra_rules"
design  = "build/lp/designs/corr_sw.json"

[files]
synth = "build/lp/corr_sw/synth/corr_sw.v"
def   = "build/lp/corr_sw/final/corr_sw.def"
gds   = "build/lp/corr_sw/final/corr_sw.gds"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.u_enable_sync.q"]
reason = "the sample side's enable as it sees it, back into clk, so that a start waits until the sample side has seen the last stop"

[decks]
extra_rules = true
