# ============================================================================
# velour_corr_l64.files.toml
# Sources and layout of the top's release 3.0, shared by its runs
# ============================================================================
design = "build/l64/designs/design.json"

[files]
synth = "build/l64/velour_corr/synth/velour_corr.v"
def   = "build/l64/velour_corr/final/velour_corr.def"
gds   = "build/l64/velour_corr/final/velour_corr.gds"

# The partition's own whole run of release 3.0
[[macro]]
name   = "corr_sw"
lef    = "build/l64/corr_sw/views/corr_sw.lef"
gds    = "build/l64/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_l64/report.json"
lib    = { slow = "build/l64/corr_sw/views/corr_sw_slow.lib", typical = "build/l64/corr_sw/views/corr_sw_typ.lib", fast = "build/l64/corr_sw/views/corr_sw_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false
