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

4 Spare cells
=============

``flow/spares.tcl`` runs inside the ECO's change stage, after the patch is
placed and before the incremental route. It cuts the core into boxes of at
most 200 um and puts a group at the centre of every box that holds logic,
in sites that fill held, with every start cell locked. The kinds follow each
level's logic mix (specification, section 10.5). The result is listed
below.

=====================================  =====================  =====================
Figure                                 Partition              Top
=====================================  =====================  =====================
Groups (full, reduced)                 81 (72, 9)             27 (24, 3)
Cells (ties)                           2,628 (747)            900 (273)
Spare flops                            432                    192
Area                                   46,604.68 um2          18,321.81 um2
Share                                  1.45% of the core      1.68% of the always-on
                                                              area
Worst Manhattan distance to a group    183.7 um               189.5 um
Logic cells within 150 um of a group   94.7%                  94.2%
=====================================  =====================  =====================

The pictures ``corr_sw_eco_routed.png`` and ``velour_corr_eco_routed.png``
(``make eco-images``) draw the spares in magenta and the patch's cells in
green over the dimmed layout. At the top, 24 groups stand in the always-on
fifth, and three in the ring channels (one at the west edge beside the
sample-side logic, two in the south channel).

The checks that could be disturbed by spares treat them as follows.
``make check-spares`` holds both final databases to section 10.5 (kinds per
group, legal placement, start cells in place but for the cells the frozen
table excepts, supply pins on VDD_SW or VDD_AO and VSS, every input on its
group's tie with at most eight loads a tie, outputs open, dont_touch, off
the chains and the clock nets), and its selftest fails every planted fault.
Scan shift counts the spare flops apart from the chains' flops and shifts
all ten chains. Sign-off's equivalence and the ECO's own equivalence pass
with the spares in the final netlist. The power-cycle simulation counts the
432 spare flops of the partition among its 8,932 flops, all unknown at
power-up, and passes its 14 checks. Flat timing leaves out a no-clock
warning that names only spares, whose clock pins are tied low. Sign-off's
grid check finds every spare's supply pins on a supply net, and its IR
check takes their leakage with the rest (section 5).

5 Sign-off of release 1.1
=========================

From a clean checkout of 2138dd4 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.0 and the ECO in 33 min 39 s,
ran the project's own checks and the views of both releases, and ran the
sign-off command on all four configurations, every mode and corner::

   SIGNOFF PASS corr_sw: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS corr_sw_eco: 30 passed; not applicable: levels, goals, faults, record
   SIGNOFF PASS velour_corr: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS velour_corr_eco: 32 passed; not applicable: faults, record

Release 1.0's recorded figures came out unchanged, and the ECO levels'
figures were recorded in ``runs/signoff.csv``. The one failure of the
build was the project's spare check on the partition: it read the buffer
that the shift round resized in place as a changed start cell, because the
frozen table no longer names it (section 3). The check now takes the
resized cells from the ECO's report and fails on any other change
(dadcf7e), and then passed at both levels. The release runs of section 9
repeat the four runs on the release commit.

5.1 The ECO's proofs
--------------------

========  ====================================  ====================================
Check     Partition corr_sw_eco                 Top velour_corr_eco
========  ====================================  ====================================
frozen    placement, pins and outline of the    placement, pins and outline: 0
          1.0 final DEF: 0 changes; no          changes
          exception that matches no change
equiv     final netlist against the synthesis   3,173 of 3,173 registers, 70 of 70
          of the patched RTL: 8,500 of 8,500    outputs, 409 of 409 macro inputs
          registers, 240 of 240 outputs, 2,416
          of 2,416 macro inputs
levels    n/a                                   corr_sw_eco's run says PASS
rebuilt   frozen table as built: pass           pass
bench     eight runs, the new cases among       13 of 13 items
          them: 12 of 12 items
========  ====================================  ====================================


The project's ``make eco-equiv`` also proved the partition's final netlist
equivalent to the synthesis of the patched sources (exit 0), and its
selftest found the released netlist not equivalent to them.

5.2 Worst paths
---------------

Sign-off's slack check, worst path of each kind over every mode and corner.

==================  ================================================  =========  =========
Level, kind         Path (mode, corner)                               1.1        1.0
==================  ================================================  =========  =========
Partition setup     u_batch_buffer.fill_stamp[1] to fill_stamp[31]    +0.789 ns  +0.862 ns
                    (func, slow), the patched stamp's carry
Partition recovery  rst_n to u_delay_line.wen[5]/RESET_B (shift,      +0.137 ns  +0.064 ns
                    slow), the test-mode reset
Partition hold      u_coherent_store.a_men_1 to                       +0.076 ns  +0.071 ns
                    u_store_1.u_mem/A_MEN (func and shift, fast)
Top setup           m_axis_tready to u_incoherent_sum.mem_addr[10]    +0.729 ns  +0.730 ns
                    (func and aon, slow)
Top shift setup     u_regfile.epoch_cycles[1] to                      +1.527 ns  +1.151 ns
                    u_epoch_timebase.last_count[30] (slow)
Top hold            u_incoherent_sum.mem_men[0] to                    +0.076 ns  +0.076 ns
                    g_buffer[0].u_buffer.u_mem/A_MEN (fast)
==================  ================================================  =========  =========


Flat timing of both routed levels (``make flat-timing-final`` on the ECO's
layouts) passed all 36 clock rows of func, aon and shift at slow, typical
and fast, with +0.636 ns of setup on clk at the slow corner (the patched
stamp, +0.772 ns on release 1.0) and +0.077 ns of hold on clk at the fast
corner. Paths through the partition's pins keep at least +1.413 ns of
setup and +0.200 ns of hold.

5.3 IR drop and power
---------------------

Static IR drop of each rail in the two windows of the workload run: the
rounds window of the whole runs, and the dump window run apart with ``-D
window=dump --only power,ir`` and an ``--out`` of its own. The limit is
0.8% on every rail.

================  ================  ================  =================
Level, rail       Rounds, 1.1       Dump, 1.1         Rounds, dump, 1.0
================  ================  ================  =================
Partition VDD_SW  0.470% (5.64 mV)  0.431% (5.17 mV)  0.472%, 0.439%
Partition VSS     0.443% (5.31 mV)  0.405% (4.85 mV)  0.444%, 0.416%
Top VDD_AO        0.060% (0.72 mV)  0.061% (0.74 mV)  0.060%, 0.062%
Top VDD_SW        0.133% (1.59 mV)  0.133% (1.59 mV)  0.133%, n/a
Top VSS           0.166% (1.99 mV)  0.167% (2.01 mV)  0.166%, 0.075%
================  ================  ================  =================


Power in the rounds window is 61.97 mW for the partition (61.88 mW on
release 1.0) and 70.94 mW for the top with the partition's own run (70.85
mW). In the dump window the partition draws 48.43 mW (48.35 mW). The top's
dump run counted the partition with its rounds figure from its whole run
(71.43 mW in all, 9.46 mW of the top's own cells); release 1.0's top dump
run had counted its own cells alone, so its VDD_SW and VSS dump figures are
not comparable with these. The worst VDD_AO point is a spare group's tie
(``spare_x11y1_tie_2``), whose leakage the drop counts with the rest.

5.4 Clocks
----------

Flat clock tree of both routed levels (``make clock-tree-flat`` on the
ECO's layouts), all sinks of each clock, latency derated. The limits are
3.0 ns of insertion and 0.6 ns of skew.

==========  ======  ===============  =========  ===============  =========
Clock       Corner  Insertion, 1.1   Skew, 1.1  Insertion, 1.0   Skew, 1.0
==========  ======  ===============  =========  ===============  =========
clk         slow    2.106 to 2.357   0.251      2.086 to 2.357   0.271
clk         typ     1.325 to 1.471   0.145      up to 1.470      0.157
clk         fast    0.878 to 0.976   0.098      up to 0.976      0.107
pclk        slow    1.845 to 1.998   0.152
sample_clk  slow    1.018 to 1.061   0.043
==========  ======  ===============  =========  ===============  =========

Sign-off's clock check at the partition gives 1.714 ns of mean clk
latency, 0.141 ns of skew and 0.056 ns of port skew (slow), and a worst
clock slew of 63 ps; at the top 2.179 ns and 0.142 ns, and 56 ps.

5.5 Own checks and views
------------------------

On the ECO's final netlists and GDS (``make eco-own-checks``): scan shift
through all 7 chains of the partition and all 10 of the whole block at the
top (spare flops counted apart), the power cycle (PASS all 14 checks, 8,932 flops of the
partition unknown at each power-up), the four-state reset check on the
patched RTL (all 8 resets), flat timing and the flat clock tree (above),
strict antennas on the top's GDS (0 markers), the spare check at both
levels, and the views. ``make eco-handoff`` wrote the hand-off views from
the ECO's databases and ``make check-views`` passed: supply and signal pins
of the abstract, the three timing models and the netlists match the power
intent and the netlist, 16 taps, every power intent name resolves, the
joined netlist matches both final DEFs, the timing models lie within 18,
15 and 12 ps of flat timing (slow, typical, fast) and the hand-off
constraints within 8, 21 and 4 ps, against 30 ps.

The kit's extra DRC rules ran on the ECO's layouts in configurations of
their own (``corr_sw_eco.extra_rules``, ``velour_corr_eco.extra_rules``,
``--only drc``): both PASS, 3 of 3 items, in 1,519 s (partition, 4 cores)
and 1,044 s (top).

5.6 Targets of release 1.0
--------------------------

Every target of release 1.0 is still met; the README's table gives them
with these runs' figures. Cell counts and utilization count the spares
apart (section 4).

=======================  ==================================  ==============
Figure                   Release 1.1                         Release 1.0
=======================  ==================================  ==============
Partition cells, routed  48,486 and 2,628 spares             48,289
Top cells, routed        13,415 and 900 spares               13,415
Partition cell area      915,920 and 46,605 um2 of spares    914,178 um2
Top cell area            298,360 and 18,322 um2 of spares    298,360 um2
Block utilization        52.32% of the core, 53.82% with     52.28%
                         the spares
Synthesized cells        37,723 and 9,900                    37,620 and
                                                             9,900
Coverage, partition      100% of lines, 99.57% of branches   the same
Coverage, top            99.18% and 98.75%                   the same
Mutants, partition       29 of 30, 18 of 20 (control)        the same
Mutants, top             28 of 30, 20 of 20 (control)        the same
Cycles per sample        8.05                                8.05
Routing, DRC             0 router markers, 0 DRC violations  0, 0
=======================  ==================================  ==============


6 Testbench time
================

The table gives each run's simulated time and its wall time in three
sign-off bench runs (``--only bench``) of the released tree and three of
the patched one, on a loaded machine. The simulated times are exact.

==========  ===================  =================  =================
Run         Simulated us,        Wall s, release    Wall s, release
            1.0 -> 1.1           1.0                1.1
==========  ===================  =================  =================
workload    2,118                4.3, 7.2, 4.4      5.0, 6.3, 4.9
steering    19,285               47.2, 52.3, 44.8   57.1, 63.3, 41.4
resets      2,473                4.8, 8.5, 5.3      8.6, 6.7, 6.8
power       2,070 -> 2,557       5.6, 5.6, 3.9      6.4, 6.4, 7.1
stops       3,936 -> 4,358       9.3, 12.3, 7.8     14.2, 11.9, 11.8
saturation  2,141                6.5, 6.7, 5.2      5.9, 6.5, 4.5
apb         1,822                4.2, 5.2, 5.0      4.8, 6.5, 5.1
stream      1,517                4.3, 4.9, 3.4      4.2, 3.2, 2.8
All runs                         86, 103, 80        105, 107, 84
==========  ===================  =================  =================

Release 1.1's cases add 0.9 ms of simulated time (2.6%). The power run ends
at 2,557 us against its watchdog of 3,000 us and the stops run at 4,358 us
against 5,000 us. The tests added for the mutants (section 7.3) add about
0.4 us to the apb run and 2 to 8 us to the power run. The bench stays over
the 40 s that the sign-off bench asks for, and the item stays open.

7 Findings of release 1.0
=========================

7.1 The release tag
-------------------

A clone of main holds no tag, so the README and run r11 now name release
1.0 by its commit, 68289e4, alone. Release 1.1 is named by its commit in
the same way.

7.2 The batch stamp of 1
------------------------

The known weakness of a first batch stamped 1 came from the batch buffer.
Each slot took ``fill_stamp`` on every write, including the batch's last,
on whose clk edge ``fill_stamp`` stepped. The stamp was right only while
the gated slot clock was evaluated before that step. The kit's clock-gate
cell gives that order, and the 1.0 RTL stamps the first batch 0 in every
simulator here. A clock-gate model whose output is a nonblocking
assignment stamps it 1, and the project's testbench then reports
``EPOCH_STAMP reads 1 in the first epoch after a start``. In an event-driven
zero-delay gate simulation the synthesized batch buffer stamps 1 as soon as
its slot clocks sit two buffers deeper, with the samples still right, which
matches the observation of r10.

The hardware stamps 0. A gate-level simulation of the 1.0 final netlists
with a probe on the slot registers printed ``PROBE 1612420.9 ns: slot 0
complete, stamp 0, expected 0`` and BENCH PASS, and the timer finds every
path from ``fill_stamp`` to a slot stamp meeting hold by 0.15 to 0.17 ns at
the fast corner (the slot clock arrives 0.09 ns after the ``fill_stamp``
clock). That agrees with the model and the specification (section 2.1).

Release 1.1 steps ``fill_stamp`` at a batch's first write
(``eco/02_stamp_capture.patch``), so the last write takes a value that has
stood for the whole batch and no order of events changes it. The new check
``make gated-capture`` runs the batch buffer with the kit's clock gate and
with the late model. Release 1.1's batch buffer passes both
(``PASS all 2 starts of 3 batches``), and ``make gated-capture-selftest``
fails release 1.0's in the late run (``FAIL stamp: start 0 batch 0 stamped
1``). The change is a data-path change of 32 registers' next state, patched
by the ECO with the sequencer's.

7.3 Surviving mutants
---------------------

Each survivor of r09 and r11 was taken up. The results are listed below.

========================================  ==========================================
Survivor                                  Result
========================================  ==========================================
Top, core monitor bypass input stuck at   Killed by test_mode_power_up (power run):
0 (r09 case 7)                            ``STATUS 0x00000002 once test_mode falls``
Top, isolation cfg_req without a reset    test_mode_reset_in_fetch (apb run) fails it
(r09 case 6)                              by the sequencer's assertion in
                                          simulation, which sign-off's mutants check
                                          leaves out, so it survives there. Its
                                          proof at the top: not equivalent (exit 1)
Partition, cs_rdata without a reset       Not equivalent at the partition (exit 1),
                                          undecided at the top's ports (exit 2)
Partition, code-store read tag stuck at   Not equivalent at the partition (exit 1),
1                                         hidden at the top's ports; no test
Partition, out_high of the dump (r09      Undecided (exit 2, budget of 763 s)
case 4)
Top, delay-line load stuck at 1           Undecided (exit 2 after 1,319 s), the
                                          memories being compared at their pins
Top, incoherent buffer read enable stuck  Not equivalent at the memory's pin
at 1 (r09 case 9)                         (exit 1); needs a model of the memory
========================================  ==========================================

No mutant is called equivalent, because no proof passed. The proofs are
``make prove-mutant-NAME`` (``tests/mutants/``), and their verdict lines
are in ``tools/mutant_proofs.rst``. With the new tests, sign-off's mutants
check gave the partition 29 of 30 and 17 of 20 (control) and the top 27 of
30 and 20 of 20, both above their bars; the partition's draw held a fourth
survivor (the dump's ``dump_last`` condition, proved equivalent in r11's
release run and undecided in this draw).

7.4 Power intent names
----------------------

The UPF named the clamp enable by the net ``_00621_``, which a new
synthesis renames. It now names pin B of the OR clamp,
``u_isolation.u_iso_stopped.g_bit[0].u_cell/B``, a kit cell that the RTL
instantiates, so its name survives any synthesis. ``make check-views`` holds
every name of the power intent to the final netlists and traces the enable
to all 247 clamps with the right number of inversions. Its selftest fails a
misspelt supply (``supply port VDD_A0 is no port of velour_corr``), the old
net name against a renamed netlist (``isolation ISO_SW_LOW names signal
_00621_, which is not in the netlist``) and a wrong signal (``signal
test_mode, active high, is not the enable of 246 clamps``).

7.5 Hand-off constraints by corner
----------------------------------

The hand-off SDC took its ``-min`` values from the fast corner's insertion,
so at the slow corner input hold was 1.23 ns (clk) and 1.02 ns (pclk)
pessimistic and output hold as much optimistic. There is now one file per
mode and corner, each with the mean insertion of flat timing at its corner
(clk 2.097, 1.315 and 0.870 ns at slow, typical and fast), and each file is
timed flat at its corner and held within 30 ps of flat timing (worst 20 ps
on release 1.0's layouts). A slow file with the fast corner's values fails
the check (18 hold groups).

7.6 The joined netlist against the whole GDS
--------------------------------------------

Sign-off's LVS ran on the merged GDS of release 1.0 in the configuration
``velour_corr_joined_lvs``, with the partition given as its module of
``velour_corr_pg.v`` in SPICE (``make joined-spice``), with ``--only lvs``
and its own ``--out``. In a first run the command flattened the partition's
netlist into one cell of 2.2 GB, which its extractor had read to 64% after
52 minutes, slowing to 0.4 MB/min on the Metal2 pin shapes. That run was
stopped at 60 minutes with the top level clean against its database (61,861
instances, 13,464 nets, 161 ports), and the item was listed as pending with
a ``tool:`` reason.

Run again in this session (signoff 1.6d), the command takes the partition
as a black box whose own whole run passed, and the LVS passed in 165 s, on
release 1.0 and, in ``velour_corr_eco_joined_lvs`` (``make
eco-joined-spice``), on release 1.1::

   PASS  lvs          11 of 11 items passed, 165 s
           note: black boxes, not checked inside: corr_sw (passed in build/signoff/corr_sw_eco/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)

The command reported that nothing failed under the pending row any more,
and the row is removed. The comparison covers the top level of the joined
netlist with its supply connections and the partition's edge. Inside the
partition, its own LVS compares its GDS with its netlist, and ``make
check-joined`` holds each module of the joined netlist to its level's final
DEF pin by pin, supplies included: 51,126 instances, 49,775 nets and
288,010 pins of the partition and 14,318, 13,736 and 81,863 of the top on
release 1.1 (48,301, 48,831 and 275,193, and 13,418, 13,463 and 77,711 on
release 1.0). Its selftest fails on swapped pins, a dropped buffer, a
missing DEF and a cut DEF. No run compares the partition's inside in the
merged GDS with the joined netlist directly: its GDS is compared with its
netlist by its own LVS, and its module of the joined netlist with its DEF
by ``make check-joined``.

8 A weakness that stays (E9)
============================

Reviewing the bound found a weakness of both releases (review row E9): a
stop taken while sample_clk is stopped leaves the sample side's enable high
as the sample side sees it, so if RUN is set again and sample_clk returns
only after the next start's strobe, no first sample is marked and the
correlator never correlates. A fix needs an acknowledge of the enable from
the sample side, a change of the sample side's logic and its crossing that
release 1.1 does not make. The specification lists it in section 13.4 with
its workaround (software sets RUN again only once sample_clk runs, or
clears and sets it again when BATCHES does not advance). Its failing case
stays in the project as a known miss, ``make stale-enable``, which fails as
long as the miss is there. In this build it failed on both releases::

   FAIL stale enable: no batch correlated in 6220 cycles after the start (STATUS 0x00000005)
   PASS stale enable restart: 19 batches correlated in 6000 cycles, epoch 0 matches the model

9 Release runs
==============

Release 1.1 is commit 28549bc: the sources of the runs of section 5, with
the spare check's fix, the recorded figures of the ECO levels, the
configurations of the joined-netlist LVS and of the ECO's extra DRC rules,
and the pending row of the joined LVS removed. From a clean checkout of it
with an empty build folder, ``make signoff`` ran once, and then the release
runs, one a configuration, side by side with their own out folders (4, 4,
4 and 3 cores). A CI run of the same commit passed (16 passed, 4 min). The
verdicts are listed below, and ``r12_release_checks.txt`` holds the check
lines of the four release runs.

=====================================  ============================================  ===========
Run                                    Verdict                                       Wall time
=====================================  ============================================  ===========
make signoff                           all four configurations SIGNOFF PASS (29,     35 min 30 s
                                       31, 31 and 33 checks), every own check and
                                       view check passed, every failing case failed
signoff run corr_sw --release          SIGNOFF PASS, 29 checks, release              24 min 36 s
signoff run corr_sw_eco --release      SIGNOFF PASS, 31 checks, release              25 min 33 s
signoff run velour_corr --release      SIGNOFF PASS, 31 checks, release              15 min 31 s
signoff run velour_corr_eco --release  SIGNOFF PASS, 33 checks, release              20 min 57 s
=====================================  ============================================  ===========

The figures of the release runs equal those of section 5 (the same final
DEFs, byte for byte, in both builds), and every record check passed within
its 2%. The mutants check gave the same counts as in section 5 (the
partition 29 of 30 and 18 of 20, the top 28 of 30 and 20 of 20). The eight
testbench runs took 51 to 56 s in the release runs, run four at a time, and
50 to 52 s in ``make signoff``. Each release run notes that the kit's extra
DRC rules are left out above 10,000 cells; they ran apart (section 5.5 for
release 1.1, r10 and r11 for release 1.0). The pending list of the release
commit holds the testbench time alone::

   SIGNOFF PASS corr_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS corr_sw_eco: 31 passed; not applicable: levels, goals, faults
   SIGNOFF PASS velour_corr: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS velour_corr_eco: 33 passed; not applicable: faults

10 What was not run, and what stays open
========================================

* The testbench takes 50 to 52 s in the four whole runs of section 5 and
  51 to 56 s in the release runs (83 to 110 s in r11, on a loaded machine),
  against the 40 s that the sign-off bench asks for. It stays in the pending list
  with its figure (r10 gives the cause).
* E9 (section 8) is not fixed.
* Mutants: the partition's cs_rdata without a reset, its read-tag mutant,
  the dump's out_high and the top's delay-line load and incoherent-buffer
  read enable are neither killed by a test nor proved equivalent; their
  proofs ended not equivalent or undecided (section 7.3). Both levels stay
  above their bars.
* The partition's inside in the merged GDS is not compared with the joined
  netlist by one run (section 7.6).
* The abstract has not been used in a chip-level placement or route.
