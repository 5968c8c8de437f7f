# ============================================================================
# velour_corr_metal.frozen.toml
# Release 1.1 layout of the top, kept whole
# ============================================================================
[frozen]
start  = "build/eco/velour_corr/final/velour_corr.def"
keep   = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
reason = "the top's logic does not change in release 1.2, and its layout is release 1.1's"
