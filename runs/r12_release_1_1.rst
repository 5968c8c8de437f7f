=====================================
r12 Release 1.1: ECO, spares, fixes
=====================================

Release 1.0 (commit 68289e4, run r11) is signed off at both levels. Its
specification listed a functional defect among its known weaknesses: a stop
requested inside a dump waits for the next batch, so a power-down through
POWER.ON never completes if sample_clk has stopped at that moment. Release
1.1 fixes it by an ECO on the released layouts, adds spare cells to both
levels for later metal-only changes, and closes the findings of a reading
of release 1.0. The released RTL, testbench and flow scripts stay as they
are, and ``make final`` still rebuilds the 1.0 databases exactly. The
change ships as patches in ``eco/``, which ``make eco-final`` applies to a
copy of the sources and takes onto the released databases.

1 The failing case on release 1.0
=================================

The new case of the power run starts a correlation, stops sample_clk 50
cycles before a strobe, clears RUN right after the strobe, so that the stop
lands inside the dump, and then clears POWER.ON. With the testbench part of
``eco/01_stop_bound.patch`` alone on release 1.0's RTL, sign-off's bench
(``signoff run signoff/velour_corr.toml --only bench``) fails the power and
stops runs (11 of 13 items)::

   ERROR at 2166532000: stalled power-down: STATUS.running still 1 1120 cycles after the request
   ERROR at 2192592000: stalled power-down sequence: STATUS[1] not 0 after 20000 ns (0x00000006)
   run power: 4 packets received, 4 checked, 2 failures

STATUS 0x6 is powered 0 with sequencing and running still 1: the power-down
never completes. In the stops run the cases of RUN set again and of a late
strobe fail too (``DISCARDED_SUMS after the bound with RUN set again reads
6, expected 7``, ``late strobe in a stalled dump: STATUS.running still 1
1124 cycles after the request``). With the whole patch all eight runs pass.

2 The change
============

The specification (section 6.3) and the Velour-CORR Interface (sections 5.6,
11, 12.3 and 12.5) were changed first. A stop pending at a round boundary
inside a dump takes effect once no round has begun for 1,023 cycles, the
saturation of the round-phase counter that STROBE_PHASE already reads. The
stop then comes at most 1,024 cycles after the request and ``ctl_stopped``
at most 1,088 cycles (9.5 us) after it. Rounds begin at most 800 cycles
apart while batches arrive, so the bound acts only when the sample clock has
stopped or runs below a third of its rate. The dump is discarded and the
open sum counted in DISCARDED_SUMS. The RTL change is one term of the
sequencer's ``stop_now``, and no register is added.

The change was reviewed against stops, dumps, incoherent sums, the power
sequence, resets, clamps and scan. The Velour-CORR Design Review, section 4,
gives the findings as rows E1 to E10, each with its failing case and the run
that covers it. One finding is not fixed (E9, section 8).

The new cases of the power and stops runs cover each event within the bound
that the specification lists. Each case predicts the stop from STROBE_PHASE
and requires STATUS.running to fall within 24 cycles of the prediction (10
were measured) and within 1,088 + 8 + 24 cycles of the CTRL write.

=========================================  ======  =================================================
Case                                       Run     Checks
=========================================  ======  =================================================
Power-down in a stalled dump               power   bound, power-down done, DISCARDED_SUMS + 1, no
                                                   stream word, next start matching the model
Ordinary stop at half the sample rate      power   dump finished, packet matching the model,
                                                   DISCARDED_SUMS unchanged
Sample clock back within the bound         power   dump finished, packet matching the model
RUN set again in a stalled dump            stops   stop at the bound then a start, DISCARDED_SUMS + 1
Late strobe in a stalled dump              stops   bound unchanged, BATCHES, BUSY_CYCLES,
                                                   LOST_SAMPLES unchanged
sample_rst_n in a stalled dump             stops   stop 83 cycles after the reset
=========================================  ======  =================================================

A copy with the bound moved to phase 511 failed every case but the last,
so the cases also catch a bound that acts too early.

3 ECO on the released layouts
=============================

``make eco-final`` reads the final databases of release 1.0 and never
rebuilds them. Each stage is a make target with a content stamp. From a
build folder that held the 1.0 databases and nothing under ``build/eco/``,
both levels reached GDS in 4 min 36 s, and a second run from scratch gave
the same DEFs and netlists byte for byte. The stages are listed below.

=====================================  ========================  =========  ====
Stage                                  Script                    Partition  Top
=====================================  ========================  =========  ====
Patched sources                        ``flow/eco.mk``           1 s
Synthesis, as for the release          ``tools/synth.tcl``       12 s       6 s
Cells and nets of the released layout  ``flow/eco_dump.tcl``     1 s        1 s
Changed cones and their patch          ``scripts/eco_cones.py``  110 s      3 s
Patch, placement, spares, route        ``flow/eco_change.tcl``   23 s       8 s
Repairs, shift and functional          ``flow/eco_repair.tcl``   25 s       5 s
Final database, SPEF, netlist          ``flow/finish.tcl``       7 s        3 s
GDS                                    ``flow/gds.py``           17 s       25 s
Slack by mode and report               ``flow/eco_timing.tcl``   14 s       6 s
Partition views                        ``flow/views.tcl``        11 s
=====================================  ========================  =========  ====

Synthesis of the patched sources restructures logic far from the edits, so
the cones of 5,769 of the partition's 8,500 registers hash apart from the
release's. A register counts as changed only where random simulation or a
solver shows its next state different. The comparisons are listed below.

==================================  ==========
Endpoint pins                       Count
==================================  ==========
Equal by hash                       22,571
Equal by proof                      5,678
Different by simulation             4
Different by proof                  126
==================================  ==========

The 130 changed pins are the data inputs of 98 sequencer registers and of
the 32 bits of ``u_batch_buffer.fill_stamp``. No register is new, so none
needs a clock, a reset or a chain. The patch adds 415 cells and reuses 285
nets of the released layout (126 of them by proof), and the old cones, 375
cells, are swept. The top's patch is empty, because its synthesized netlist
equals the release's.

Placed, the patch missed setup by 4.82 ns at the slow corner on 72
endpoints, through unbuffered fanouts of up to 49. Repair on the new cells
alone added 157 buffers and sizes and gave +0.562 ns. Nets that gained a
pin are timed on placement estimates, because their released extraction
read +0.635 ns placed and -1.26 ns routed. The router moves wires beside the
new ones, and the partition's test-mode reset to ``u_delay_line.wen[5]``,
which met shift timing by 14 ps in release 1.0, then missed it by 21 ps::

   routed       slow  setup WNS   -0.021 TNS     -0.021  hold WNS    0.198 TNS      0.000
   eco cells added 0 removed 0 resized 1 moved 0, nets rerouted 2
   repaired     slow  setup WNS    0.094 TNS      0.000  hold WNS    0.198 TNS      0.000

Both levels therefore get a repair round in shift mode ahead of the
functional one, which keeps every unchanged cell and the fill in place.

The figures against the released DEFs are listed below. Spare cells are
counted as added (section 4), and fill apart.

====================================  ================  ================
Figure                                Partition         Top
====================================  ================  ================
cells_added                           3,200             900
cells_removed                         375               0
cells_resized                         1                 0
cells_moved                           0                 0
nets_rerouted                         2,909             641
Fill added, removed                   2,488, 4,911      448, 1,563
Router violations                     0                 0
Antenna violations                    0                 0
====================================  ================  ================

The partition's 3,200 added cells are 415 of the patch, 157 of its repair
and 2,628 spares. Its resized cell is ``rebuffer5888`` (sg13g2_buf_1 to
sg13g2_buf_2, the shift round). The partition's new LEF differs from the
release's in the antenna values of its pins alone, so the top keeps the
released abstract. The top takes the ECO partition's timing views and GDS,
and its own logic does not change: the ECO added only its spares and
rerouted the wires beside them.
