# ============================================================================
# velour_corr_l64.sources.toml
# Supply source points, generated
# ============================================================================
# Written by scripts/power_sources.tcl from the top level power grid; do not
# edit, run make power-sources
[power.sources]
VDD_SW = [["TopMetal2",   626.28,   289.96], ["TopMetal2",  1835.88,   289.96],
          ["TopMetal2",   626.28,   770.28], ["TopMetal2",  1835.88,   770.28],
          ["TopMetal2",   626.28,  1250.60], ["TopMetal2",  1835.88,  1250.60]]
VSS    = [["TopMetal2",   651.48,   259.94], ["TopMetal2",  1810.68,   259.94],
          ["TopMetal2",   651.48,   740.26], ["TopMetal2",  1810.68,   740.26],
          ["TopMetal2",   651.48,  1280.62], ["TopMetal2",  1810.68,  1280.62]]
VDD_AO = [["TopMetal2",  2757.72,   191.90], ["TopMetal2",  2757.72,   552.14],
          ["TopMetal2",  2757.72,   972.42], ["TopMetal2",  2757.72,  1332.66]]
