# ============================================================================
# velour_corr_lp.files.toml
# Sources and layout of the top's release 2.0, shared by its runs
# ============================================================================
design = "build/lp/designs/design.json"

[files]
synth = "build/lp/velour_corr/synth/velour_corr.v"
def   = "build/lp/velour_corr/final/velour_corr.def"
gds   = "build/lp/velour_corr/final/velour_corr.gds"

# The partition's own whole run of release 2.0
[[macro]]
name   = "corr_sw"
lef    = "build/lp/corr_sw/views/corr_sw.lef"
gds    = "build/lp/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_lp/report.json"
lib    = { slow = "build/lp/corr_sw/views/corr_sw_slow.lib", typical = "build/lp/corr_sw/views/corr_sw_typ.lib", fast = "build/lp/corr_sw/views/corr_sw_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false
