# ============================================================================
# corr_sw_metal.frozen.toml
# Release 1.1 layout that the metal change keeps
# ============================================================================
# Every cell, its place and the fill stay, and so do the pins, the outline
# and every layer that the change leaves alone: the supply straps' Metal5,
# TopMetal1 and TopMetal2 and the vias to them. The change's own layers are
# listed in the specification, section 10.6
[frozen]
start  = "build/eco/corr_sw/final/corr_sw.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare cells take the function, and only their nets and those they join are routed again"
