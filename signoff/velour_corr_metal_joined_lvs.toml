# ============================================================================
# velour_corr_metal_joined_lvs.toml
# LVS of release 1.2's merged GDS against its joined netlist
# ============================================================================
include = ["signoff/velour_corr.limits.toml", "signoff/velour_corr.common.toml", "signoff/velour_corr.resets_1_0.toml",
           "signoff/velour_corr.sources.toml"]
name    = "velour_corr_metal_joined_lvs"
design  = "build/eco2/designs/design.json"

# Build folder that holds the views/ (make metal-handoff) and handoff/
# (make metal-joined-spice)
[vars]
handoff_root = "build/eco2"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The merged GDS of release 1.2's hand-off, held to release 1.2's final database
[files]
synth = "build/eco2/velour_corr/synth/velour_corr.v"
def   = "build/eco2/velour_corr/final/velour_corr.def"
gds   = "${handoff_root}/views/velour_corr.gds"

# The partition is given as its module of velour_corr_pg.v, written as
# SPICE, with the whole run of its metal change
[[macro]]
name    = "corr_sw"
lef     = "build/eco2/corr_sw/views/corr_sw.lef"
gds     = "build/eco2/corr_sw/views/corr_sw.gds"
netlist = "${handoff_root}/handoff/corr_sw_pg.spice"
report  = "build/signoff/corr_sw_metal/report.json"
lib     = { slow = "build/eco2/corr_sw/views/corr_sw_slow.lib", typical = "build/eco2/corr_sw/views/corr_sw_typ.lib", fast = "build/eco2/corr_sw/views/corr_sw_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
[decks]
extra_rules = false
