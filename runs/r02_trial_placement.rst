===========================================
r02 Trial placement of both levels, LAGS 48
===========================================

Both levels were taken from the RTL of commit 1acbe5e through synthesis,
floorplan, scan swap, power grid, global placement, scan stitching by
location and legal placement (``make place``, 4 threads), the partition
first and the top on the partition's abstract and slow-corner timing view.
Timing is at the slow corner with ideal clocks, wire parasitics estimated
from placement, 5% OCV and 3% setup uncertainty from the SDC.

1 Result
========

Both levels meet setup at placement with margin, and the partition passes
every floorplan and scan target of the project's check.

=====================  ==================  ==================
Figure                 corr_sw             velour_corr
=====================  ==================  ==================
Synthesized cells      37,654              14,289
Registers              8,500               3,173
Placed instances       44,940              16,290
Core                   2,329 x 1,433 um    2,987 x 1,493 um
Utilization            52.8%               49.9%
Setup WNS (clk)        +0.35 ns            +0.31 ns
Setup TNS              0                   0
Worst pclk path                            +3.44 ns
Overflow, DRC          not routed          not routed
=====================  ==================  ==================

The top's utilization counts the partition's contents. The flat count of
placed standard cells over both levels is about 61,200 (the partition's
44,928 and the top's 16,287), against the 31,000 of the specification.

2 Paths
=======

The partition's worst path is a lane accumulator: the replica tap of lane 8
selects the sign of the wiped sample, and the 16-bit saturating add ends at
``acc_i[1]`` with 7.73 ns of arrival against 8.08 ns required. The top's
worst path runs from incoherent buffer 1's read register through the
saturating 32-bit add to the write-data register (7.79 against 8.10 ns). The
SRAM read paths keep more than 1.2 ns: every SRAM output is captured at the
macro's pins.

3 Checks
========

The project's floorplan and scan check passes on the partition: 12 macros in
R0 or MX, no cell within 5 um of a macro, the sample port on the west edge
and every other pin on the east, signals on Metal1 to Metal5, every flop a
scan flop, chains 0 to 5 on clk and chain 6 on sample_clk, all 8,500 flops
chained. On the top it fails one target: 3,171 of 3,173 flops are chained,
because the two flops of the always-on sample-clock reset monitor belong to
no chain of the plan. The constraint, macro and supply check passes on both
levels, and the placed partition netlist was proved equivalent to the RTL.

4 Pictures
==========

The pictures ``corr_sw_placed.png`` and ``velour_corr_placed.png`` beside
this record show the placed levels (power straps hidden). In the partition
the delay lines stand in the west column around the sample-port gap, the
code stores along the north and south edges in the middle, and the coherent
stores in the east, with the lanes between them.

5 Open
======

Not run: the clock tree, hold, routing, extraction and every check after
them. The top's synthesis is above its 12,000-cell ceiling, and the top's
two unchained flops fail the scan target.
