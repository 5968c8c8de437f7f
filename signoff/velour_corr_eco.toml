# ============================================================================
# velour_corr_eco.toml
# Sign-off of the top's release 1.1 ECO
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.resets_1_0.toml",
           "signoff/velour_corr.sources.toml",
           "signoff/velour_corr_eco.frozen.toml"]

# The patched RTL, the top's synthesis of it and the layout that the ECO made
# of the release 1.0 database, around the partition's ECO
design = "build/eco/designs/design.json"

[files]
synth = "build/eco/velour_corr/synth/velour_corr.v"
def   = "build/eco/velour_corr/final/velour_corr.def"
gds   = "build/eco/velour_corr/final/velour_corr.gds"

# The partition's own whole run of its ECO
[[macro]]
name   = "corr_sw"
lef    = "build/eco/corr_sw/views/corr_sw.lef"
gds    = "build/eco/corr_sw/views/corr_sw.gds"
report = "build/signoff/corr_sw_eco/report.json"
lib    = { slow = "build/eco/corr_sw/views/corr_sw_slow.lib", typical = "build/eco/corr_sw/views/corr_sw_typ.lib", fast = "build/eco/corr_sw/views/corr_sw_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Generated tables
# ----------------------------------------------------------------------------
[[rebuilt]]
built     = "build/eco/velour_corr/velour_corr_eco.frozen.toml"
committed = "signoff/velour_corr_eco.frozen.toml"
