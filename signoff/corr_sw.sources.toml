# ============================================================================
# corr_sw.sources.toml
# Supply source points, generated
# ============================================================================
# Written by scripts/power_sources.tcl from the top level power grid; do not
# edit, run make power-sources
[power.sources]
VDD_SW = [["TopMetal1",  543.72,  263.97], ["TopMetal1", 1652.52,  263.97],
          ["TopMetal1",  543.72,  667.17], ["TopMetal1", 1652.52,  667.17],
          ["TopMetal1",  543.72, 1070.37], ["TopMetal1", 1652.52, 1070.37]]
VSS    = [["TopMetal1",  568.92,  314.37], ["TopMetal1", 1677.72,  314.37],
          ["TopMetal1",  568.92,  717.57], ["TopMetal1", 1677.72,  717.57],
          ["TopMetal1",  568.92, 1120.77], ["TopMetal1", 1677.72, 1120.77]]
