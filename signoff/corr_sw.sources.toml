# ============================================================================
# corr_sw.sources.toml
# Supply source points, generated
# ============================================================================
# Written by scripts/power_sources.tcl from the top level power grid; do not
# edit, run make power-sources
[power.sources]
VDD_SW = [["TopMetal1",   594.12,   255.85], ["TopMetal1",  1702.92,   255.85],
          ["TopMetal1",   594.12,   675.99], ["TopMetal1",  1702.92,   675.99],
          ["TopMetal1",   594.12,  1156.15], ["TopMetal1",  1702.92,  1156.15]]
VSS    = [["TopMetal1",   568.92,   225.84], ["TopMetal1",  1728.12,   225.84],
          ["TopMetal1",   568.92,   706.00], ["TopMetal1",  1728.12,   706.00],
          ["TopMetal1",   568.92,  1186.16], ["TopMetal1",  1728.12,  1186.16]]
