# ============================================================================
# corr_sw_l64.sources.toml
# Supply source points, generated
# ============================================================================
# Written by scripts/power_sources.tcl from the top level power grid; do not
# edit, run make power-sources
[power.sources]
VDD_SW = [["TopMetal1",   594.12,   255.94], ["TopMetal1",  1803.72,   255.94],
          ["TopMetal1",   594.12,   736.26], ["TopMetal1",  1803.72,   736.26],
          ["TopMetal1",   594.12,  1216.58], ["TopMetal1",  1803.72,  1216.58]]
VSS    = [["TopMetal1",   619.32,   225.92], ["TopMetal1",  1778.52,   225.92],
          ["TopMetal1",   619.32,   706.24], ["TopMetal1",  1778.52,   706.24],
          ["TopMetal1",   619.32,  1246.60], ["TopMetal1",  1778.52,  1246.60]]
