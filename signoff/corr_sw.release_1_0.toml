# ============================================================================
# corr_sw.release_1_0.toml
# Design and layout of the partition's release 1.0
# ============================================================================
design = "designs/corr_sw.json"

[files]
synth = "build/corr_sw/synth/corr_sw.v"
def   = "build/corr_sw/final/corr_sw.def"
gds   = "build/corr_sw/final/corr_sw.gds"
