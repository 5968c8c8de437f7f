# ============================================================================
# corr_sw_l64.extra_rules.toml
# The kit's extra DRC rules on the partition's release 3.0
# ============================================================================
# Run with --only drc and an --out of its own, beside corr_sw_l64.toml
include = ["signoff/corr_sw_l64.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw_l64.sources.toml"]
name    = "corr_sw_l64_extra_rules"
design  = "build/l64/designs/corr_sw.json"

[files]
synth = "build/l64/corr_sw/synth/corr_sw.v"
def   = "build/l64/corr_sw/final/corr_sw.def"
gds   = "build/l64/corr_sw/final/corr_sw.gds"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_fifo.u_enable_sync.q"]
reason = "the sample side's enable as it sees it, back into clk, so that a start waits until the sample side has seen the last stop"

[decks]
extra_rules = true
