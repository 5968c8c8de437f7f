# ============================================================================
# corr_sw_metal.extra_rules.toml
# The kit's extra DRC rules on the partition's release 1.2 metal change
# ============================================================================
# Run with --only drc and an --out of its own, beside corr_sw_metal.toml
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.sources.toml",
           "signoff/corr_sw_metal.frozen.toml"]
name    = "corr_sw_metal_extra_rules"
design  = "build/eco2/designs/corr_sw.json"

[files]
synth = "build/eco2/corr_sw/synth/corr_sw.v"
def   = "build/eco2/corr_sw/final/corr_sw.def"
gds   = "build/eco2/corr_sw/final/corr_sw.gds"

[decks]
extra_rules = true
