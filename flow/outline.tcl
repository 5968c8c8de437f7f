# ============================================================================
# outline.tcl
# Top core size, from which both levels derive
# ============================================================================

# A 2:1 core at 52% utilization. The first estimate was 2,790 by 1,395 um.
# The placement at 48 lanes measured 0.86 mm2 of cells in the partition and
# 0.32 mm2 at the top, both after scan. With 8% more for the clock tree and
# hold cells and 1.048 mm2 of SRAM, that needs a core of 4.46 mm2
set top_core_width   2987.04
set top_core_height  1493.10
set core_margin      {3.78 1.92}
set ring_width       30.0

# Grid of the rows and sites
set site_width       0.48
set row_height       3.78
