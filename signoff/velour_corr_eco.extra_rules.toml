# ============================================================================
# velour_corr_eco.extra_rules.toml
# The kit's extra DRC rules on the top's release 1.1 ECO
# ============================================================================
# Run with --only drc and an --out of its own, beside velour_corr_eco.toml
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.sources.toml",
           "signoff/velour_corr_eco.frozen.toml"]
name    = "velour_corr_eco_extra_rules"
design  = "build/eco/designs/design.json"

[files]
synth = "build/eco/velour_corr/synth/velour_corr.v"
def   = "build/eco/velour_corr/final/velour_corr.def"
gds   = "build/eco/velour_corr/final/velour_corr.gds"

[[macro]]
name   = "corr_sw"
lef    = "build/eco/corr_sw/views/corr_sw.lef"
gds    = "build/eco/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_eco/report.json"
lib    = { slow = "build/eco/corr_sw/views/corr_sw_slow.lib", typical = "build/eco/corr_sw/views/corr_sw_typ.lib", fast = "build/eco/corr_sw/views/corr_sw_fast.lib" }

[decks]
extra_rules = true
