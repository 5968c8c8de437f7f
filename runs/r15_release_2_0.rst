=================================================
r15 Release 2.0: power recovery by clock gating
=================================================

Release 1.2 (commit a8a3c14, run r13) drew 61.98 mW in the partition and
8.93 mW in the top's own standard cells in the rounds window of the
sign-off workload, and run r14 found a third of the partition's register
power in flops that are clocked while they hold. Release 2.0 gates those
registers and is implemented anew from synthesis at both levels, with the
function, clocks, outline, pins and supply taps of release 1.2. Its RTL is
release 1.2's sources with a fourth patch, ``eco/04_clock_gates.patch``,
and ``make lp-final`` builds both levels into ``build/lp`` with the release
1.0 flow and the settings of ``flow/lp.tcl``. The released RTL, testbench,
model and patches of releases 1.0 to 1.2 stay as they are, and ``make
signoff`` rebuilds all four releases.

The figures below come from the whole sign-off runs of ``corr_sw_lp`` and
``velour_corr_lp`` with ``--record`` in the working build, the dump-window
runs of ``corr_sw_lp_dump`` and ``velour_corr_lp_dump``, and the project's
own checks on the same final layouts. Section 9 gives the runs from a
clean checkout.

1 Changes
=========

The patch adds 131 clock gates to the 148 of release 1.2, all through the
project's clock-gate wrapper on ``sg13g2_slgcp_1`` with ``test_mode |
scan_en`` as test enable: 112 in the partition and 19 at the top. The
changes P1 to P5 and their causes are those of the specification, section
14.3. Three registers change shape: the lanes' accumulators (six low bits
on the accumulate clock, ten high bits behind a gate of each lane that
opens on an exchange, a carry or a borrow), the partition's ``sts_busy``
and the incoherent sum's word pipeline. The partition has 13 registers
more (8,515 against 8,502) and 40,530 synthesized cells against 37,798; the
top 2 and 9,953 against 9,900.

The first trial layout of the unchanged release 1.2 sources through the new
flow drew 61.90 mW, so the flow alone moves the figure by 0.1%. The
gates of the delay lines, replica window, sample select and shadow taps
alone brought the trial partition to 54.27 mW, and the whole patch to
42.50 mW, before the final layout.

2 Power
=======

The goals and the figures of sign-off's power check (typical corner,
workload run, same windows, period and parasitics flow as release 1.2) are
given in the following table.

=====================================  ===========  ===========  ========  =========  ======
Figure                                 Release 1.2  Release 2.0  Goal      Change     Verdict
=====================================  ===========  ===========  ========  =========  ======
Partition, rounds window               61.98 mW     42.22 mW     52.7 mW   -31.9%     met
Partition, dump window                 48.44 mW     29.95 mW     41.2 mW   -38.2%     met
Top's own standard cells, rounds       8.93 mW      3.81 mW      8.03 mW   -57.3%     met
Top's own standard cells, dump         9.07 mW      4.76 mW      8.16 mW   -47.6%     met
Top less the partition, rounds         8.98 mW      3.86 mW      8.08 mW   -57.1%     met
Top less the partition, dump           9.46 mW      5.15 mW      8.51 mW   -45.6%     met
Block in all, rounds                   70.96 mW     46.08 mW                -35.1%
=====================================  ===========  ===========  ========  =========  ======

The rows of the top less the partition count the top's two SRAMs with its
own cells, as the top's figure less the partition's. The partition's groups moved as follows
(mW, rounds window): clock tree 16.70 to 9.22, registers 31.68 to 18.60,
memories 7.64 to 7.64, combinational logic 5.97 to 6.77. The gates cut the
register and clock-tree power, and the accumulator split and the gate
enables add 0.8 mW of combinational logic.

``make lp-power-breakdown`` measured release 2.0 beside release 1.2 unit
by unit. The partition's units are given in the following table (mW), with
the changes of section 14.3 of the specification that act on each.

========================  ===========  ===========  =======  =========  =========  =======  ======
Unit                      1.2, rounds  2.0, rounds   Change  1.2, dump  2.0, dump   Change  By
========================  ===========  ===========  =======  =========  =========  =======  ======
Lanes                          27.731       24.128   -3.603     18.672     16.185   -2.487  P1, P2
Carrier NCO (theta)             0.791        0.808   +0.017      0.590      0.608   +0.018
Code NCO (frac)                 1.140        1.145   +0.005      0.825      0.828   +0.003
Replica generator, other        1.388        0.715   -0.673      1.331      0.651   -0.680  P1
Replica window                  1.972        1.070   -0.902      1.883      0.772   -1.111  P1, P3
Delay lines                     6.836        1.228   -5.608      6.867      1.080   -5.787  P1
Code stores                     1.841        0.213   -1.628      1.848      0.179   -1.669  P1
Coherent stores                 9.312        9.181   -0.131      5.149      4.868   -0.281  P1
Dump                            1.608        0.112   -1.496      1.931      1.097   -0.834  P1
Sequencer                       1.892        0.421   -1.471      1.900      0.427   -1.473  P1
Sample front end                1.011        0.421   -0.590      0.992      0.364   -0.628  P1
Batch buffer                    0.574        0.297   -0.277      0.574      0.288   -0.286  P1
Reset synchronizers             0.019        0.024   +0.005      0.019      0.024   +0.005
Spare cells                     0.010        0.001   -0.009      0.011      0.001   -0.010
Boundary registers              1.807        0.198   -1.609      1.802      0.315   -1.487  P1
Shared clock tree               4.052        2.261   -1.791      4.051      2.260   -1.791  P1, P2
Total                          61.983       42.222  -19.761     48.445     29.945  -18.500
========================  ===========  ===========  =======  =========  =========  =======  ======

The top's units are given in the following table (mW).

=======================================  ===========  ===========  ======  =========  =========  ======  ======
Unit                                     1.2, rounds  2.0, rounds  Change  1.2, dump  2.0, dump  Change  By
=======================================  ===========  ===========  ======  =========  =========  ======  ======
Register file                                  0.427        0.464  +0.037      0.438      0.476  +0.038
Timebase                                       0.408        0.213  -0.195      0.407      0.214  -0.193  P4
Power sequencer                                0.066        0.069  +0.003      0.066      0.069  +0.003
Clamps and boundary registers                  1.359        1.018  -0.341      1.424      1.225  -0.199  P4
Incoherent sum                                 4.120        0.567  -3.553      4.522      1.628  -2.894  P4, P5
Stream                                         0.313        0.284  -0.029      0.323      0.292  -0.031  P4
Bridge, snapshot, steering, run control        0.906        0.290  -0.616      0.903      0.290  -0.613  P4
Reset synchronizers                            0.029        0.029  +0.000      0.029      0.029  +0.000
Spare cells                                    0.000        0.000  +0.000      0.000      0.000  +0.000
Other units                                    0.012        0.014  +0.002      0.012      0.014  +0.002
Shared clock tree                              1.326        0.899  -0.427      1.326      0.899  -0.427  P1, P2
Clock to the partition                         0.008        0.009  +0.001      0.008      0.009  +0.001
Total                                          8.974        3.856  -5.118      9.459      5.145  -4.314
=======================================  ===========  ===========  ======  =========  =========  ======  ======

The savings by change follow from the table. The gates of P1 on the hold
registers outside the lanes saved 14.4 mW in the rounds window and 14.2 mW
in the dump window, and the shared clock tree behind them 1.8 mW more. The
lanes saved 3.6 mW and 2.5 mW, mostly from P2, whose 48 high-part gates run
in 10.9 to 13.9% of the cycles of the rounds window. P3 is inside the
replica window's 0.9 mW. P4 and P5 saved 5.1 mW and 4.3 mW at the top, 3.6
and 2.9 of them in the incoherent sum. The coherent stores' SRAMs, 7.58 mW,
are unchanged, since their enables were already active only for reads and
writes whose data is used.

3 Clock gating
==============

``make gating-check`` measured every gate's share of clock edges in both
windows of the workload run and compared it with the table of the
specification, section 14.4. All 279 gates in 83 rows passed, and its
selftest, with one lane shadow gate held open, failed as it must::

   PASS u_sw.u_lane_array.g_lane[*].u_acc_high_gate: 48 gates, rounds 10.9 to 13.9% (limits - to 17), dump 6.2 to 9.9% (limits - to 12)
   PASS u_sw.u_delay_line.g_line[*].u_out_gate: 8 gates, rounds 2.5 to 2.8% (limits - to 5), dump 1.6 to 1.8% (limits - to 3)
   PASS gating
   gating check failed the shadow gate held open, as it must

The routed layouts with their clock gates in magenta and their spare cells
in green are ``runs/corr_sw_lp_gates.png`` and
``runs/velour_corr_lp_gates.png`` (``make lp-images``, reduced to 1,200
pixels wide and 64 colours). The gates stand among the registers that
they drive, and the clock tree is built through them.

4 Timing and clocks
===================

Every mode and corner passes at both levels. The worst paths are given in
the following table.

===========  =====  ============  =========  ==============================  ===============================
Level        Check  Mode, corner  Slack      Startpoint                      Endpoint
===========  =====  ============  =========  ==============================  ===============================
corr_sw      setup  shift, slow   +0.067 ns  ``rst_n`` (test-mode reset)     ``u_replica_gen.work_g1[0]``
corr_sw      setup  func, slow    +0.682 ns  ``u_replica_window.arrive[2]``  ``u_replica_window.window[192]``
corr_sw      hold   func, fast    +0.068 ns  ``u_coherent_store.a_men_0``    ``u_coherent_store.u_store_0``
velour_corr  setup  func, slow    +0.718 ns  ``u_incoherent_sum.read_data``  ``u_incoherent_sum.mem_din[4]``
velour_corr  hold   func, fast    +0.072 ns  ``u_incoherent_sum.mem_men[0]`` ``u_incoherent_sum.g_buffer[0]``
===========  =====  ============  =========  ==============================  ===============================

Release 1.2 had +0.137 ns (shift) and +0.789 ns (func) in the partition,
+0.076 ns of hold, and +0.729 ns at the top. The partition's worst setup is
the test-mode reset across the die, as before. Flat timing across both
routed levels passed all 36 clock rows of func, aon and shift at the slow,
typical and fast corners (``make flat-timing-final``).

The flat clock tree of clk over every sink, gated branches and SRAMs
included (``make clock-tree-flat``), is given below, against 3.0 ns and
0.6 ns.

=======  ==============  ==========  =================
Corner   Insertion, max  Skew        Release 1.2 skew
=======  ==============  ==========  =================
slow     2.418 ns        0.344 ns    0.251 ns
typical  1.529 ns        0.225 ns    0.145 ns
fast     1.024 ns        0.161 ns    0.098 ns
=======  ==============  ==========  =================

The skew grows by 0.09 ns at the slow corner, because the tree builder
balances the gated branches against the free ones only coarsely, and stays
within the limit.

5 IR drop
=========

Static drop of each rail in both windows, against 0.8%, is given below.

================  ==================  ==================  ===========
Level, rail       Rounds, 2.0         Dump, 2.0           Rounds, 1.2
================  ==================  ==================  ===========
Partition VDD_SW  0.315%              0.239%              0.470%
Partition VSS     0.306%              0.223%              0.443%
Top VDD_AO        0.033%              0.037%              0.060%
Top VDD_SW        0.090%              0.090%              0.133%
Top VSS           0.099%              0.105%              0.166%
================  ==================  ==================  ===========

The grid is release 1.2's, since every figure fell with the power.

6 Floorplan
===========

``make lp-abstract-check`` found the outline, pins and supply taps of both
abstracts equal to release 1.2's, and its selftest failed a moved pin::

   PASS abstract corr_sw: outline, pins and supply taps equal release 1.2's
   PASS abstract velour_corr: outline, pins and supply taps equal release 1.2's

The floorplan places every signal pin from a table that
``scripts/pin_table.py`` wrote from release 1.2's abstracts
(``flow/corr_sw_pins.txt``, ``flow/velour_corr_pins.txt``). The standard
cells of both levels and the SRAMs fill 54.4% of the core against the
specification's 52% (53.8% at release 1.2): 989,008 um2 in the partition
(962,525) and 317,397 um2 at the top (316,682). The outline does not move,
because it is the chip's floorplan and the 2.6% more cells (the gates, the
accumulator adders and their repair) fit its rows.

The enable's synchronizer of release 1.2 lay on a spare flop 600 um from
its source, and the net measured 697.9 um. The new implementation moves
both synchronizer stages beside the source before legalization: the first
stage stands 3.8 um away, and the whole net, with its other loads, is
108.0 um long. The partition carries 82 spare groups (2,686 cells) and the
top 25 (876 cells), both by the rule of section 10.5 of the specification,
placed in the gaps of the legal placement. The spare check passes on both final layouts.

Two flow changes came from the first whole runs. Sign-off's extraction
left the partition's spare tie net ``spare_x10y1_low_8`` in two pieces,
because the router had joined it with a patch that the extraction does not
read, so the ECO stage routes it again. The ECO stage's repairs then left a
buffer over a 430 um wire at 416 fF, so the stage now repairs again on the
extracted wires of its own route, which cleared it in one round.

7 Scan
======

Chains stay within their domains. The scan shift check on the final
netlists passed every chain, with the lengths below.

=====  ==========  =======  =============  =============
Chain  Clock       Supply   Flops, 2.0     Flops, 1.2
=====  ==========  =======  =============  =============
0      clk         VDD_SW   1,408          1,405
1      clk         VDD_SW   1,408          1,406
2      clk         VDD_SW   1,409          1,406
3      clk         VDD_SW   1,408          1,408
4      clk         VDD_SW   1,408          1,406
5      clk         VDD_SW   1,409          1,406
6      sample_clk  VDD_SW   65             65
7      clk         VDD_AO   1,618          1,616
8      pclk        VDD_AO   778            778
9      pclk        VDD_AO   779            779
=====  ==========  =======  =============  =============

8 Sign-off and own checks
=========================

Both whole runs with ``--record`` ended SIGNOFF PASS::

   SIGNOFF PASS corr_sw_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS velour_corr_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The kit's extra DRC rules passed on both levels of the same layouts
(``signoff/corr_sw_lp.extra_rules.toml`` and
``signoff/velour_corr_lp.extra_rules.toml``, each with ``--only drc``)::

   PASS  drc          3 of 3 items passed, 5103 s
   PASS  drc          3 of 3 items passed, 1726 s

The dump-window runs passed their power, drop and goal checks
(``corr_sw_lp_dump`` 3 checks, ``velour_corr_lp_dump`` 5 with the bench and
placement checks that the top's locked goals read). The own
checks on the final layouts (``make lp-checks``) passed: scan shift, the
four-state reset check, the final-netlist power cycle (14 checks), flat
timing, the flat clock tree, strict antennas, the spare check, the hand-off
views and their read-back, the abstract comparison and the gating check.

Sign-off's mutants check drew from release 2.0's RTL and passed its bars
at both levels (partition 100% and 90%, top 90% and 85%). Its eight
survivors are settled in ``tests/mutants/README.rst``: three are killed by
the gating check (a gate enable held open), three are proved equivalent
at their level's ports in functional operation, and two have their reasons,
with no port event changed in the nine runs (``make lp-mutant-ports``). The
port-event comparison is now a project check, ``make mutant-ports``, whose
selftest finds an inverted stream data bit in all nine runs; on release
1.2's sources none of the six earlier survivors changes a port event.

9 Release runs
==============

Release 2.0 is commit 5c89164. From a clean checkout of it with an empty
build folder, ``make signoff`` rebuilt releases 1.0, 1.1, 1.2 and 2.0 in
101 min 39 s, and all eight configurations ended SIGNOFF PASS::

   SIGNOFF PASS corr_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS velour_corr: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS corr_sw_eco: 31 passed; not applicable: levels, goals, faults
   SIGNOFF PASS velour_corr_eco: 33 passed; not applicable: faults
   SIGNOFF PASS corr_sw_metal: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS velour_corr_metal: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS corr_sw_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS velour_corr_lp: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of the four releases passed, but ``make signoff`` itself
ended with exit 2. Inside ``make lp-checks`` the abstract comparison ran
before the parallel checks of release 1.2 had written its hand-off
abstract, and failed on the missing file::

   PASS abstract corr_sw: outline, pins and supply taps equal release 1.2's
   FAIL abstract velour_corr: build/lp/views/velour_corr.lef or build/eco2/views/velour_corr.lef missing

Because of that failure, the steps after the parallel checks did not run.
They were run by hand in the same build: the dump-window runs of releases
1.2 and 2.0 passed (``corr_sw_lp_dump`` 3 checks, ``velour_corr_lp_dump``
5 checks, goals included), ``make lp-power-breakdown`` passed with tables
equal to the working build's, and ``make lp-abstract-check`` passed on both
levels. Commit 3ce639d moves the comparison after the parallel checks and
changes nothing else. Its own ``make signoff`` from a clean checkout was
started and had not finished when this record was written, so it is not
claimed here. The final DEFs of release 2.0 in the clean build are equal
byte for byte to those of the working build from which sections 1 to 8
come.

The release runs on the clean build then passed::

   SIGNOFF PASS corr_sw_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults   (19 min 30 s, --release)
   SIGNOFF PASS velour_corr_lp: 31 passed; not applicable: frozen, rebuilt, faults   (11 min 51 s, --release)

Continuous integration on commit e225b01 (``.ci/run`` from a clean clone,
empty HOME) passed 20 of 20 steps in 5 min 42 s, release 2.0's testbench,
coverage and gating check among them.

10 Not run or open
==================

* Survivor 96 (``sts_batches`` without reset) has no finished proof: three
  scopes ended undecided. It rests on its reason and the port comparison.
* Three survivors are proved in functional operation only, not with
  ``test_mode`` free.
* The bench's nine runs take about 105 s against the sign-off bench's 40 s
  (open item bench_time).
* The clean ``make signoff`` of commit 3ce639d, which fixes the order of
  the abstract comparison, was started and not completed.
* Glitch power is not counted, since sign-off's activity comes from a run
  without cell delays.
