# ============================================================================
# velour_corr.sources.toml
# Supply source points, generated
# ============================================================================
# Written by scripts/power_sources.tcl from the top level power grid; do not
# edit, run make power-sources
[power.sources]
VDD_SW = [["TopMetal2",  600.00,  294.10], ["TopMetal2", 1700.00,  294.10],
          ["TopMetal2",  600.00,  720.82], ["TopMetal2", 1700.00,  720.82],
          ["TopMetal2",  600.00, 1147.54], ["TopMetal2", 1700.00, 1147.54]]
VSS    = [["TopMetal2",  625.00,  324.58], ["TopMetal2", 1725.00,  324.58],
          ["TopMetal2",  625.00,  751.30], ["TopMetal2", 1725.00,  751.30],
          ["TopMetal2",  625.00, 1178.02], ["TopMetal2", 1725.00, 1178.02]]
VDD_AO = [["TopMetal2", 2690.00,  194.66], ["TopMetal2", 2690.00,  560.42],
          ["TopMetal2", 2690.00,  926.18], ["TopMetal2", 2690.00, 1291.94]]
