# ============================================================================
# velour_corr_lp.extra_rules.toml
# The kit's extra DRC rules on the top's release 2.0
# ============================================================================
# Run with --only drc and an --out of its own, beside velour_corr_lp.toml
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.sources.toml"]
name    = "velour_corr_lp_extra_rules"
design  = "build/lp/designs/design.json"

[files]
synth = "build/lp/velour_corr/synth/velour_corr.v"
def   = "build/lp/velour_corr/final/velour_corr.def"
gds   = "build/lp/velour_corr/final/velour_corr.gds"

[[macro]]
name   = "corr_sw"
lef    = "build/lp/corr_sw/views/corr_sw.lef"
gds    = "build/lp/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_lp/report.json"
lib    = { slow = "build/lp/corr_sw/views/corr_sw_slow.lib", typical = "build/lp/corr_sw/views/corr_sw_typ.lib", fast = "build/lp/corr_sw/views/corr_sw_fast.lib" }

[decks]
extra_rules = true
