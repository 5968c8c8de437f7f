====================================
r08 First routed pass of both levels
====================================

Both levels were taken from placement through the clock tree, repair at the
slow and fast corners together, global route, antenna repair, detailed
route on Metal1 to Metal5, fill and the GDS merge (``make final``, 4
threads), from the RTL of be4dae3 with the back-end stages of 15c0125. The
top was placed and routed against the routed partition's abstract and
per-corner views. The partition's whole sign-off run followed.

1 Timing by stage
=================

The flow's own reports give setup and hold slack in ns; setup TNS is 0 at
every stage after the clock tree.

===============================  ===============  ===============  ===============  ===============
Stage                            corr_sw slow     corr_sw fast     top slow         top fast
===============================  ===============  ===============  ===============  ===============
placed (ideal clocks)            +0.351 / -0.601  +4.296 / -0.245  +0.649 / -0.193  +3.026 / -0.097
clock tree, before repair        +0.165 / -0.430  +4.242 / -0.176  +0.563 / -0.088  +2.939 / -0.054
clock tree, after repair         +1.242 / +0.146  +4.236 / +0.100  +1.387 / +0.277  +3.128 / +0.103
global route, after repair       +0.881 / +0.139  +4.321 / +0.075  +1.380 / +0.222  +3.114 / +0.072
final, extracted                 +1.192 / +0.113  +4.392 / +0.049  +1.389 / +0.136  +3.161 / +0.040
===============================  ===============  ===============  ===============  ===============

2 Routing, hold cells, size
===========================

Global route stayed within the tracks on every edge (625 partition and
1,310 top gcell edges over the adjusted capacity, none over the tracks).
Detailed routing left 0 router markers on both levels, and antenna repair
0 violations (the top needed a second round after detailed routing, 51 to
0). Hold repair added 676 cells (7,998 um2) at the partition's clock tree
and 416 (3,161 um2, slew and load buffers included) at its global route;
the top took 50 and 104. Both stay under the plan's 1,200 hold cells. The
final partition holds 47,381 cells (903,011 um2), the top 13,015 (293,617
um2).

3 Clock tree
============

The project's clock tree report (slow corner, extracted wires, late
arrival with derates) gives the insertion and skew below.

====================================  ===============  ========
Where                                 Insertion (ns)   Skew (ns)
====================================  ===============  ========
partition, final, all sinks           1.333 to 1.804   0.471
partition, registers alone                             0.317
top port to u_sw/clk                  0.463
flat, all 10,067 clk sinks            1.674 to 2.151   0.477
====================================  ===============  ========

Flat, the tree meets the 3.0 ns insertion and 0.6 ns skew limits. The top's
registers (2.047 to 2.151 ns) sit at the partition's sink latency (1.828 to
2.145 ns), since the tree builder balanced them against the partition
view's clock arcs (R11). The SRAM clock pins come somewhat early (1.333 to
1.446 ns in the partition), as the plan asks for their hold.

4 Partition sign-off
====================

The first whole run on an earlier layout failed electrical (43 partition
ports without a buffer, slew at SRAM data inputs, a load just over its
limit) and clocks (clock-pin slew of 161 ps at the typical corner against
150). Port buffers and a 20% slew and load margin in the repairs cleared
both. On the layout above the whole run (``signoff run
signoff/corr_sw.toml``, 90 minutes with the kit's extra DRC rules) ended
SIGNOFF FAIL with 23 checks passed. Its main figures:

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup slack                 +1.064 ns (func, slow), +2.403 ns (shift, slow)
Hold slack                  +0.027 ns (func, fast)
Clock latency, skew         1.631 ns, 0.355 ns (registers)
Clock-pin slew (typical)    121.5 ps
Power (workload window)     44.06 mW
Static IR drop              0.436% (5.2 mV) against 0.8%
Placed cells, utilization   47,381, 54.1%
Wire length                 3.17 m, 375,000 vias
==========================  ==============================================

Passed: lock, design, size, structure, placement, antenna, equiv, bench,
grid, parasitics, electrical, corners, slack, lvs, routing, exceptions,
clocks, constrained, sdc, power, macros, ir and drc (with the extra rules).
Failed:

* crossings: the sample enable was listed under a name that synthesis does
  not keep, and the sample side's released reset seen in clk was not
  listed. Both entries are corrected (9262bd8); not rerun.
* gatesim: the top's supply-order assertions fired from an all-ones start
  before reset. They are now immediate assertions that run only after
  reset (9262bd8); the top's gate simulation passes 16 of 16 with them.
* coverage: 86.43% of branches (414 of 479) against 90%; lines pass.
* mutants: 24 of 30 and 13 of 20, because the partition's design
  description ran only the workload run. It now runs all eight (edbbc52);
  not rerun.
* rtl: 264 of 8,479 registers, the delay lines' output registers, differ
  from the RTL in the command's comparison, while the flow's own
  equivalence proof of the placed netlist passes. Not yet diagnosed.
* record: no ``runs/signoff.csv`` exists yet to compare the figures with.

5 Top sign-off
==============

The top's whole run (``signoff run signoff/velour_corr.toml``, 46 minutes
without the extra DRC rules) ended SIGNOFF FAIL with 23 checks passed:
among them size (9,745 synthesized cells), design, bench, equiv, rtl,
coverage (the top's runs cover 90% of every module's lines and branches),
mutants, placement, grid, antenna, routing, parasitics, electrical,
corners, slack (setup +1.383 ns, hold +0.009 ns), clocks (latency 2.079
ns, skew 0.120 ns), constrained, sdc, exceptions, power (9.98 mW, the
partition counted by its Liberty only) and macros. It failed:

* structure: five unread APB inputs (byte-address bits and the protection
  type) not listed; now allowed with their reason (a1f992f), and a rerun of
  structure passes.
* gatesim: the power run on the final netlist expected the top's scan
  outputs low with VDD_SW off, but the top's chains end on functional flops
  once stitched; the check now holds only the partition's clamped chains
  (edbbc52), and a rerun of gatesim passes 16 of 16.
* crossings: a rerun after the corrected entries (a1f992f) passes 15 of
  17. Two remain: in aon mode the clamped partition read word makes the
  code-store bridge's acknowledge flop look like the first stage of a reset
  synchronizer, and the register file's clock gates open while their
  synchronized reset is asserted (a simulation need), so a reset reaches
  clock-gate enables.
* ir: the tap points in the configuration lay on no routed TopMetal2
  strap; they followed the plan's estimated straps. With the points moved
  onto the routed straps (54e20b0), a rerun of power and ir gives 54.0 mW
  and passes VDD_SW and VDD_AO, but VSS drops 2.59% (31.1 mV) against 0.8%
  at a clock buffer in the always-on fifth (2667.6, 873.6 um). The plan's
  six VSS taps all stand over the partition, and the always-on fifth's VSS
  straps reach them only through short bridges across the gap between the
  two regions' straps, so the grid there needs wider joins.
* drc: 6,144 markers of rule metal1_pin_Offgrid.
* lvs, levels: no whole partition run has signed off the partition's GDS
  that the top uses; the top now names the partition run that make signoff
  writes.
* record: no ``runs/signoff.csv`` yet.

The pictures ``corr_sw_routed.png`` and ``velour_corr_routed.png`` beside
this record show the routed levels.
