# ============================================================================
# velour_corr_joined_lvs.toml
# LVS of the merged GDS against the joined netlist
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.resets_1_0.toml",
           "signoff/velour_corr.sources.toml"]
name    = "velour_corr_joined_lvs"
design  = "design.json"

# Build folder that holds views/ (make views) and handoff/ (make joined-spice)
[vars]
handoff_root = "build"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The merged GDS of the hand-off, held to the top's final database
[files]
synth = "build/velour_corr/synth/velour_corr.v"
def   = "build/velour_corr/final/velour_corr.def"
gds   = "${handoff_root}/views/velour_corr.gds"

# The partition is compared with its module of velour_corr_pg.v, written as
# SPICE, in place of its own sign-off run
[[macro]]
name    = "corr_sw"
lef     = "build/corr_sw/views/corr_sw.lef"
gds     = "build/corr_sw/views/corr_sw.gds"
netlist = "${handoff_root}/handoff/corr_sw_pg.spice"
lib     = { slow = "build/corr_sw/views/corr_sw_slow.lib", typical = "build/corr_sw/views/corr_sw_typ.lib", fast = "build/corr_sw/views/corr_sw_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false
