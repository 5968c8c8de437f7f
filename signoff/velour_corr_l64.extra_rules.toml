# ============================================================================
# velour_corr_l64.extra_rules.toml
# The kit's extra DRC rules on the top's release 3.0
# ============================================================================
# Run with --only drc and an --out of its own, beside velour_corr_l64.toml
include = ["signoff/velour_corr_l64.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr_l64.sources.toml"]
name    = "velour_corr_l64_extra_rules"
design  = "build/l64/designs/design.json"

[files]
synth = "build/l64/velour_corr/synth/velour_corr.v"
def   = "build/l64/velour_corr/final/velour_corr.def"
gds   = "build/l64/velour_corr/final/velour_corr.gds"

[[macro]]
name   = "corr_sw"
lef    = "build/l64/corr_sw/views/corr_sw.lef"
gds    = "build/l64/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_l64/report.json"
lib    = { slow = "build/l64/corr_sw/views/corr_sw_slow.lib", typical = "build/l64/corr_sw/views/corr_sw_typ.lib", fast = "build/l64/corr_sw/views/corr_sw_fast.lib" }

[decks]
extra_rules = true
