# ============================================================================
# velour_corr_metal.toml
# Sign-off of the top around the partition's release 1.2
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.resets_1_0.toml",
           "signoff/velour_corr.sources.toml"]

# The top's logic does not change: its layout is release 1.1's, and its GDS
# takes the partition's new one. A frozen table would compare that layout
# with itself, which sign-off refuses, so the build holds the top's DEF,
# netlist and synthesis to release 1.1's instead (flow/eco_metal.mk)
design = "build/eco2/designs/design.json"

[files]
synth = "build/eco2/velour_corr/synth/velour_corr.v"
def   = "build/eco2/velour_corr/final/velour_corr.def"
gds   = "build/eco2/velour_corr/final/velour_corr.gds"

# The partition's own whole run of its metal change
[[macro]]
name   = "corr_sw"
lef    = "build/eco2/corr_sw/views/corr_sw.lef"
gds    = "build/eco2/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_metal/report.json"
lib    = { slow = "build/eco2/corr_sw/views/corr_sw_slow.lib", typical = "build/eco2/corr_sw/views/corr_sw_typ.lib", fast = "build/eco2/corr_sw/views/corr_sw_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false
