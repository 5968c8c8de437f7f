# ============================================================================
# velour_corr.sources.toml
# Supply source points, generated
# ============================================================================
# Written by scripts/power_sources.tcl from the top level power grid; do not
# edit, run make power-sources
[power.sources]
VDD_SW = [["TopMetal2",   626.28,   289.87], ["TopMetal2",  1735.08,   289.87],
          ["TopMetal2",   626.28,   710.01], ["TopMetal2",  1735.08,   710.01],
          ["TopMetal2",   626.28,  1190.17], ["TopMetal2",  1735.08,  1190.17]]
VSS    = [["TopMetal2",   601.08,   259.86], ["TopMetal2",  1760.28,   259.86],
          ["TopMetal2",   601.08,   740.02], ["TopMetal2",  1760.28,   740.02],
          ["TopMetal2",   601.08,  1220.18], ["TopMetal2",  1760.28,  1220.18]]
VDD_AO = [["TopMetal2",  2648.76,   191.84], ["TopMetal2",  2648.76,   551.96],
          ["TopMetal2",  2648.76,   912.08], ["TopMetal2",  2648.76,  1272.20]]
