# ============================================================================
# velour_corr_metal.extra_rules.toml
# The kit's extra DRC rules on the top around the partition's release 1.2
# ============================================================================
# Run with --only drc and an --out of its own, beside velour_corr_metal.toml
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.sources.toml"]
name    = "velour_corr_metal_extra_rules"
design  = "build/eco2/designs/design.json"

[files]
synth = "build/eco2/velour_corr/synth/velour_corr.v"
def   = "build/eco2/velour_corr/final/velour_corr.def"
gds   = "build/eco2/velour_corr/final/velour_corr.gds"

[[macro]]
name   = "corr_sw"
lef    = "build/eco2/corr_sw/views/corr_sw.lef"
gds    = "build/eco2/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_metal/report.json"
lib    = { slow = "build/eco2/corr_sw/views/corr_sw_slow.lib", typical = "build/eco2/corr_sw/views/corr_sw_typ.lib", fast = "build/eco2/corr_sw/views/corr_sw_fast.lib" }

[decks]
extra_rules = true
