# ============================================================================
# topmetal2_wide_space.drc
# TopMetal2 space beside a wide line, the kit's rule TM2.bR
# ============================================================================
# The kit's design rules ask at least 5.0 um of TopMetal2 space beside a
# line wider than 5.0 um where the two run side by side for more than
# 50.0 um, outside inductor regions. The sign-off command's DRC runs the
# kit's form of this rule, which lets TopMetal2 shield the wide parts,
# TopMetal2 themselves, and so flags no such pair of lines. This script
# stands in for it: the tops' sign-off configurations name it under
# [decks] own. Variables: input (GDS), top_cell, report (marker database).
# A stand-alone run: klayout -b -r THIS -rd input=GDS -rd top_cell=TOP
# -rd report=LYRDB

source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)
deep

wide_width    = 5.0
least_space   = 5.0
parallel_run  = 50.0

topmetal2 = input(134, 0).merged
inductor  = input(27, 0)

# Parts of TopMetal2 wider than wide_width: what survives shrinking by half
# of it on each side, grown back
wide = topmetal2.not(inductor).sized(-wide_width / 2.0).sized(wide_width / 2.0)

# Edges of any TopMetal2 shape that face a wide part closer than the least
# space, over a projected run of more than parallel_run. The wide parts are
# TopMetal2 themselves, so the check must not let TopMetal2 shield them
# (transparent). Each gap is reported once, as the area between its edges
close = topmetal2.separation(wide, least_space.um, projection, transparent,
                             projection_limits(parallel_run.um + 0.001.um, nil))
close.polygons.merged.output("TM2.bR", "TopMetal2 space under #{least_space} um beside a line wider than " +
                             "#{wide_width} um over a parallel run of more than #{parallel_run} um")
