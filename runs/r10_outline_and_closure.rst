==========================================
r10 52% outline, flat clock tree, closure
==========================================

Run r09 signed off both levels on an outline that its own layouts filled to
50.5%, with a flat clock skew of 0.630 ns against 0.6 ns. This run derived
the outline again at 52%, rebuilt both levels on it and closed the misses
that followed, from commit cd9f870 to 04a6e89 (``make final`` at 8 threads,
then the project's own checks, then ``signoff run ... --record`` on the
partition and on the top).

1 Outline
=========

The core is derived in the specification, section 10.1, from the r09 areas
(905,542 um² of cells in the partition, 297,329 um² at the top, 1,048,086 um²
of SRAM) at 52% and 2:1, rounded to the row and site grid. The partition keeps
the west four fifths less the ring, and every coordinate that follows the
outline is taken from it by the flow, including the sign-off source points,
which ``scripts/power_sources.tcl`` now writes from the top's grid
(``make power-sources``).

The r09 partition left its corners east of the coherent stores empty, while
its logic packed into a band between the stores. The coherent stores now
stand flush with the partition's east edge, in those corners, and the lanes
take the area between the code and coherent stores. On the same outline the
move took the routed slow-corner setup of the partition from +0.683 to
+0.828 ns and the flat skew from 0.271 to 0.210 ns, for 1% more wire.

The outline before and after is listed below.

==========================  ========================  ========================
Item                        r09                       r10
==========================  ========================  ========================
Core (um)                   2,987.04 x 1,493.10       2,940.96 x 1,470.42
Die (um², goal 4,400,000)   4,488,294                 4,352,355
Partition outline (um)      2,329.44 x 1,432.62       2,292.48 x 1,409.94
Coherent stores             beside the code stores    flush with the east edge
Cells (partition, top)      47,730 and 13,227         48,289 and 13,460
Utilization, routed         50.5%                     52.29%
==========================  ========================  ========================

2 Clock tree
============

A skew bound of 0.15 ns alone (0.3 ns before) gave a partition tree of
0.116 ns by the builder's estimate and 0.494 ns once routed and extracted.
The registers of the delay-line column came out up to 0.32 ns later than
the estimate, the rest 0.06 to 0.10 ns earlier. Tree buffers had been placed
in the column's pin channels, and their wires could not cross the SRAMs on
the lower metals: two nets of the trunk there were routed 1,118 and 1,651 um
long against 564 and 600 um of half-perimeter. No tree cell is now
placed over the delay-line column, and its channels are fed by straight
wires from the east. The partition's routed skew fell to 0.184 ns and the
SRAMs came inside the registers' spread. The figures at each step are listed
below (slow corner, extracted, all clk sinks).

==================================  ===========  ===============  =========
Step                                Level        Insertion (ns)   Skew (ns)
==================================  ===========  ===============  =========
r09                                 flat         2.121 to 2.750   0.630
Skew bound 0.15 ns                  partition    1.771 to 2.265   0.494
Keep-out over the delay lines       partition    1.630 to 1.814   0.184
Keep-out, first top                 flat         2.096 to 2.367   0.271
Coherent stores flush east          flat         1.894 to 2.104   0.210
Final (r10)                         flat         2.089 to 2.377   0.288
==================================  ===========  ===============  =========

The final figure is larger than the best step. After the later rebuilds
(the reset bound and the ECO's slew repair) the top's registers, which
follow the partition's latest sinks as its timing view gives them, lie up
to 0.114 ns after those sinks. At the typical and fast corners the flat
skew is 0.181 and 0.128 ns, with insertion up to 1.497 and 0.998 ns. The
flat clock tree report now runs at every corner and fails on more than
3.0 ns of insertion or 0.6 ns of skew, and on a 10 ps skew limit in its
failing case.

3 Hold correlation
==================

Sign-off extracts once with the kit's nominal rules and times the slow
corner with the capacitance scaled by 1.12 and the fast corner by 0.88. The
flow read one nominal SPEF at both corners, so at the fast corner its wires
were 12% slower than sign-off's, and the partition's hold target of 0.03 ns
left +0.008 ns at sign-off in r09. The flow now writes a copy of each SPEF
per corner with sign-off's scale (the ECO, the final reports, the
partition's timing views, the flat clock tree and flat timing read them).
The worst hold slack of each level, in the flow's final stage and in
sign-off, is listed below.

===========  ======  =========  =============
Level        Corner  Flow (ns)  Sign-off (ns)
===========  ======  =========  =============
corr_sw      slow    +0.198     +0.194
corr_sw      fast    +0.072     +0.071
velour_corr  slow    +0.275     +0.272
velour_corr  fast    +0.091     +0.091
===========  ======  =========  =============

4 Misses on the way
===================

**Scan chain on a first stage.** Sign-off's crossings check failed the first
52% partition: chain 6 ended on ``u_sample_fifo.u_rd_gray_sync.stage_1[0]``.
The stitch and the floorplan check matched first stages by name, but the
database keeps the netlist's escaped brackets, so neither saw it. The
patterns now take the backslash, and a second failing case of the floorplan
check holds such a chain.

**Reset bound across the levels.** Flat timing failed in shift mode at the
slow corner by 0.348 ns: in test mode ``rst_n`` runs through the top
(2.96 ns) and the partition's bypassed reset tree (5.08 ns) to every flop,
against one 8.0 ns bound, while each level had been held to 8.0 ns alone.
The top now keeps its share to the partition's reset pins to 2.5 ns and the
partition keeps 5.5 ns. The layout stages did not list the SDC files among
their inputs, so the first rebuild after this change redid only the
floorplan; every stage now does.

**Slew after hold repair.** Sign-off's electrical check found two address
pins of a delay-line SRAM at 0.646 and 0.614 ns against their 0.595 ns limit.
The ECO's hold repair had put a delay cell on them after its own slew
repair. ``repair_design`` now follows hold repair in the same round.

5 Antennas across the partition edge
====================================

``make antenna-strict`` runs a stricter copy of the kit's antenna deck,
generated at run time, on the top's final GDS. The global-route stage already
places a diode beside each partition input and each top gate that a
partition output drives (342 in r09). The results are listed below.

=====================================  =======  ==================================
GDS                                    Markers  Notes
=====================================  =======  ==================================
r09 top                                0        342 boundary diodes, 2,140 s
r09 top, boundary diodes removed       44       8 gates: ``_08171_`` on cs_wdata[1]
                                                (ratio 303.8) and clamp cells on
                                                dump_power[2], dump_power[18],
                                                dump_lag[3] (204.9 to 231.5)
r10 top                                0        the same 342 diodes on the new
                                                outline, 2,470 s
=====================================  =======  ==================================

6 The kit's extra DRC rules
===========================

Sign-off leaves the kit's extra rules out above 10,000 cells. They ran once
on each level through the configurations ``corr_sw.extra_rules.toml`` and
``velour_corr.extra_rules.toml``, on one core each.

On the r09 top the run took 3,670 s and counted no marker. Its report holds
one M3.d marker (Metal3 area) at (2,357.89, 695.94) um, 3.6 um inside the
partition's edge, which sign-off leaves out because the partition is a black
box at this level. It is the Metal3 pad of a Via3 on the partition's
dump_lag[3] wire, which in the full GDS lies on a 41 um wire of about
8.2 um², so the rule is met there. On the r09 partition a first run was
stopped after two hours with 67 of its 273 rules checked, all without a
marker.

On the r10 top the run passed in 3,572 s, and its raw reports (extra, front,
back and wells) hold no marker at all. On the r10 partition the extra-rule
deck ran for 9,710 s on one core and its report holds no marker in any of
its 272 rule categories, and the run's drc check passed in 11,925 s with the
main rules.

7 Testbench time
================

The eight runs spend most of their time evaluating the design's gated
clocks (35,000 to 45,000 clk cycles a second in the sign-off build). The
testbench was shortened without removing any check: the steering run reads
the strobe phase back and gives each epoch the shortest length that reaches
a phase not yet seen (301 strobes for 314), the workload's partial epoch 0
and the apb run's ARM offsets no longer wait through extra epochs, waits that
woke in every clk cycle wait for events, and the resets run no longer waits
on falling clock edges, which made the compiled simulation evaluate the
clock-gate logic at every falling edge of every run. The cycles of each run,
and the wall times of the old and new build run side by side on the same
load, are listed below.

==========  ===========  ===========  ==========  ==========
Run         Cycles       Cycles       Wall        Wall
            before       after        before (s)  after (s)
==========  ===========  ===========  ==========  ==========
workload        351,573      243,567        12.1         8.1
steering      2,469,487    2,217,714        75.7        65.7
resets          284,593      284,593         7.6         7.2
power           238,014      238,014         6.6         5.9
stops           452,634      452,634        12.7        12.7
saturation      246,255      246,255         7.1         6.8
apb             258,498      209,497         7.7         6.2
stream          174,418      174,418         5.1         4.8
All           4,475,472    4,066,692       134.5       117.4
==========  ===========  ===========  ==========  ==========

The side-by-side times are from the testbench before the falling-edge change,
which a separate profile put at about 13% of the time of every run. In the whole sign-off runs of r10 the eight runs took 102 s (partition)
and 113 s (top), with the steering run at 59 s; the r09 runs took 90 to
111 s. Those figures follow the machine's load, which was high in both.

The 40 s stays out of reach. The steering run needs 300 strobes at epochs of
at least MIN_EPOCH_CYCLES (7,000), about 2.1 million cycles, and every run
waits through the first epoch of 115,000 cycles that the timebase counts
after ``rst_n``. Two changes outside the testbench were weighed and not
made. The timebase could take an EPOCH_CYCLES commit at once until its first
strobe (about 0.9 million cycles in all), and MIN_EPOCH_CYCLES, derived for
LAGS = 64, could follow the 4,164 cycles that section 5.2 gives at LAGS = 48.
Together they leave about 2.3 million cycles, still over 40 s at this speed,
and each would change the frozen RTL and the interface.

8 Sign-off
==========

Both levels ended SIGNOFF PASS with ``--record``: the partition with 28
checks, the top with 30, its levels check reading the partition's run. The
dump window ran apart with ``-D window=dump --only power,ir``. The main
figures are listed below.

=============================  ================  ================
Figure                         corr_sw           velour_corr
=============================  ================  ================
Setup (worst of every mode)    +0.064 ns         +0.597 ns
Setup, func, slow              +0.862 ns         +0.597 ns
Hold (worst of every mode)     +0.071 ns         +0.091 ns
Cells, routed                  48,289            13,460
Power, rounds / dump           61.88 / 48.35 mW  70.96 / 71.44 mW
IR drop, worst rail            0.472% (VDD_SW)   0.168% (VSS)
Mutants, all / control         29/30, 17/20      26/30, 20/20
Lines / branches               100% / 99.6%      99.2% / 98.8%
Die area                       3,232,259 um²     4,352,355 um²
=============================  ================  ================

The partition's worst setup figure is the recovery of its test-mode reset
tree in shift mode against the 5.5 ns that the split bound leaves it::

   recovery/shift/slow_1p08V_125C 0.064046 ns (at least 0), rst_n to
   u_delay_line.wen[5]$_DFF_PN0_/RESET_B

The project's own checks passed on the final netlists before the sign-off
runs: scan shift (10 chains), the four-state reset check, the power cycle
(14 checks), flat timing (36 of 36 rows, clk +0.519 ns setup and +0.072 ns
hold), the flat clock tree at every corner and its failing case, and the
strict antenna check.

9 Not run or open
=================

* The testbench takes about 100 s against 40 s (section 7).
* The mutant survivors are those of r09: the partition's cs_rdata without a
  reset and the top core monitor's bypass input.
* The flat skew of 0.288 ns leaves the top's registers after the
  partition's latest sinks. A latency target inside the partition's spread
  was not built, since the limit is met with 0.31 ns to spare.
