# ============================================================================
# corr_sw_eco.extra_rules.toml
# The kit's extra DRC rules on the partition's release 1.1 ECO
# ============================================================================
# Run with --only drc and an --out of its own, beside corr_sw_eco.toml
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.sources.toml",
           "signoff/corr_sw_eco.frozen.toml"]
name    = "corr_sw_eco_extra_rules"
design  = "build/eco/designs/corr_sw.json"

[files]
synth = "build/eco/corr_sw/synth/corr_sw.v"
def   = "build/eco/corr_sw/final/corr_sw.def"
gds   = "build/eco/corr_sw/final/corr_sw.gds"

[decks]
extra_rules = true
