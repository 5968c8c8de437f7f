# ============================================================================
# corr_sw_eco.toml
# Sign-off of the partition's release 1.1 ECO
# ============================================================================
include = ["signoff/corr_sw.limits.toml", "signoff/corr_sw.common.toml", "signoff/corr_sw.sources.toml",
           "signoff/corr_sw_eco.frozen.toml"]

# The patched RTL, its synthesis and the layout that the ECO made of the
# release 1.0 database
design = "build/eco/designs/corr_sw.json"

[files]
synth = "build/eco/corr_sw/synth/corr_sw.v"
def   = "build/eco/corr_sw/final/corr_sw.def"
gds   = "build/eco/corr_sw/final/corr_sw.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# As at release 1.0, the kit's extra rules run on their own
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Generated tables
# ----------------------------------------------------------------------------
[[rebuilt]]
built     = "build/eco/corr_sw/corr_sw_eco.frozen.toml"
committed = "signoff/corr_sw_eco.frozen.toml"
