# ============================================================================
# velour_corr.release_1_0.toml
# Design and layout of the top's release 1.0
# ============================================================================
design = "design.json"

[files]
synth = "build/velour_corr/synth/velour_corr.v"
def   = "build/velour_corr/final/velour_corr.def"
gds   = "build/velour_corr/final/velour_corr.gds"

# The partition's own whole run, which make signoff writes first
[[macro]]
name   = "corr_sw"
lef    = "build/corr_sw/views/corr_sw.lef"
gds    = "build/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw/report.json"
lib    = { slow = "build/corr_sw/views/corr_sw_slow.lib", typical = "build/corr_sw/views/corr_sw_typ.lib", fast = "build/corr_sw/views/corr_sw_fast.lib" }
