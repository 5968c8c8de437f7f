=================================================
r16 Release 3.0: the 64-lag derivative
=================================================

Release 3.0 is release 2.0 (commit 5c89164, run r15) with LAGS = 64, on an
outline of its own at 52% and 2:1. Its RTL is release 2.0's sources with a
fifth patch, ``eco/05_lags_64.patch``, which sets LAGS in the shared
package and changes nothing else. ``make l64-final`` builds both levels
into ``build/l64`` with the project's flow and the settings of
``flow/l64.tcl``, which give each level's expected cell area; the level's
settings then derive the outline, the macro places, the pins, the grid and
the spare boxes from it. The released RTL, testbench, model and patches of
releases 1.0 to 2.0 stay as they are.

The figures below come from the whole sign-off runs of ``corr_sw_l64`` and
``velour_corr_l64`` with ``--record`` in the working build, the dump-window
runs ``corr_sw_l64_dump`` and ``velour_corr_l64_dump``, the kit's extra
rules on both levels, and the project's own checks on the same final
layouts (``make l64-checks``). Section 10 gives the runs from a clean
checkout.

1 Sources and bench
===================

No RTL change beyond LAGS was made, and no report, test or review row of
the derivative called for one. All nine testbench runs pass at 64 lags with
the testbench and the model as they stand (sign-off's bench check, three
cores), as release 2.0's do at 48 lags in the same conditions:

=============  ===========  ===========
Run            48 lags      64 lags
=============  ===========  ===========
workload       4.9 s        6.0 s
steering       47.1 s       62.8 s
resets         6.3 s        7.0 s
power          5.9 s        8.9 s
stops          10.2 s       11.5 s
saturation     5.1 s        7.3 s
apb            5.7 s        7.0 s
stream         3.3 s        5.0 s
stale_enable   8.9 s        11.3 s
Sum            97.4 s       126.8 s
=============  ===========  ===========

The stop bound stays at 1,024 and 1,088 cycles (specification, section
15.6): at 64 lags the stop comes 10 to 13 cycles after the round phase
saturates, as at 48. A trial copy of the model with a bound of 1,279
cycles, which a bound following the dump rounds would give, failed the
power, stops and stale_enable runs::

   stalled power-down: STATUS.running fell -246 cycles after the phase saturated, 0 to 24 expected

so the patch leaves the bench's figures unchanged. The power windows hold at
64 lags: the last dump word comes at cycle 1,039 after the strobe, inside
the dump window (151 to 1,451), and the rounds window (1,451 to 3,951) holds
no wait cycle. Cycles per sample are 8.07 (8.05 at 48 lags), against 8.2.

2 First synthesis and outline
=============================

The first synthesis gave 47,962 cells in the partition (lane array 29,992,
464 a lane, synthesized alone) and 9,923 at the top, against release 2.0's
40,530 and 9,953. Each level's synthesized area was scaled by release 2.0's
ratio of routed function cells to synthesized cells (1.3127 and 1.3500),
and the rule of specification section 10.1 gave the outline:

   core area = (1.0906 + 0.2991 + 1.0481) / 0.52 = 4.688 mm²

=================  ======================  ======================
Outline            Release 2.0             Release 3.0
=================  ======================  ======================
Core               2,940.96 x 1,470.42 um  3,061.92 x 1,530.90 um
Die                2,944.80 x 1,477.98 um  3,065.76 x 1,538.46 um
Die area           4,352,355 um²           4,716,549 um²
Partition          2,292.48 x 1,409.94 um  2,389.44 x 1,470.42 um
=================  ======================  ======================

The die is within the goal of 5,000,000 um² (``die_area_um2`` goal of
``velour_corr_l64``, PASS). The routed levels hold 1,079,613 um² of
function cells in the partition and 298,480 um² at the top, 1.0% and 0.2%
below the estimate, so the function cells and the SRAMs fill 51.76% of the
core, and 53.18% with the spare cells.

The trial placement on the derived outline gave the test-mode reset +0.400
ns at the slow corner with estimated wires (release 2.0's placement had
-1.063 ns at the same stage), so the outline was kept and the split of the
8.0 ns stayed at 2.5 and 5.5 ns (specification, section 15.6).

3 Layout
========

The routed partition and top with their clock gates in magenta and spare
cells in green are ``runs/corr_sw_l64_gates.png`` and
``runs/velour_corr_l64_gates.png`` (``make l64-images``, reduced to 1,200
pixels wide and 64 colours). The macros stand as in release 2.0, with 485
um of the partition's width free of them against 388 um. Global routing
left 935 gcell edges over their adjusted capacity near the delay-line pin
channels at the west edge (897 in release 2.0), and detailed routing and
the ECO stage ended with 0 violations at both levels. The partition carries
83 spare groups (2,721 cells) and the top 25 (876 cells).

The placed partition's 450 spare flops showed two gaps in the project's own
checks: the floorplan check counted them as scan flops off the chains, and
the placement check as unclocked registers. Both checks now count spare
flops apart (section 10.5 of the specification), and each still fails any
other such flop (the placement check was run once with the spare pattern
removed and failed all 450).

4 Timing and clocks
===================

Every mode and corner passes at both levels. The worst paths are given in
the following table.

===========  =====  ============  =========  ================================  ===================================
Level        Check  Mode, corner  Slack      Startpoint                        Endpoint
===========  =====  ============  =========  ================================  ===================================
corr_sw      setup  shift, slow   +0.410 ns  ``rst_n`` (test-mode reset)       ``u_lane_array.step[1]``
corr_sw      setup  func, slow    +0.779 ns  ``u_delay_line.g_line[4]``        ``u_delay_line.out_data[137]``
corr_sw      hold   shift, fast   +0.038 ns  ``u_delay_line.din[107]``         ``u_delay_line.g_line[3].u_mem``
velour_corr  setup  aon, slow     +0.613 ns  ``m_axis_tready``                 ``u_stream_out.channel[2]``
velour_corr  hold   aon, fast     +0.066 ns  ``u_incoherent_sum.mem_men[1]``   ``u_incoherent_sum.g_buffer[1]``
===========  =====  ============  =========  ================================  ===================================

The test-mode reset has +0.410 ns against release 2.0's +0.067 ns: the
flow's repair built a shorter tree on the larger die, and the fallback split
of section 15.6 was not needed. The partition's hold into a delay line in
shift mode (+0.038 ns) is the tightest figure, against +0.068 ns in release
2.0. Flat timing across both routed levels passed all 36 clock rows of
func, aon and shift at the slow, typical and fast corners (``make
flat-timing-final``).

The flat clock tree of clk over every sink (``make clock-tree-flat``) is
given below, against 3.0 ns and 0.6 ns.

=======  ==============  ==========  =================
Corner   Insertion, max  Skew        Release 2.0 skew
=======  ==============  ==========  =================
slow     2.514 ns        0.463 ns    0.344 ns
typical  1.563 ns        0.269 ns    0.225 ns
fast     1.022 ns        0.152 ns    0.161 ns
=======  ==============  ==========  =================

At the slow corner the partition's registers lie at 2.123 to 2.291 ns and
its SRAMs at 2.051 to 2.190 ns, and the top's registers at 2.351 to 2.514
ns. The top's tree follows the partition's latest sinks with a margin, and
most of the skew is that margin (0.06 to 0.22 ns), which is within the
limit.

5 IR drop
=========

Static drop of each rail in both windows, against 0.8%, is given below.

================  ============  ============  ============
Level, rail       Rounds, 3.0   Dump, 3.0     Rounds, 2.0
================  ============  ============  ============
Partition VDD_SW  0.471%        0.248%        0.315%
Partition VSS     0.452%        0.243%        0.306%
Top VDD_AO        0.044%        0.058%        0.033%
Top VDD_SW        0.121%        0.121%        0.090%
Top VSS           0.152%        0.161%        0.099%
================  ============  ============  ============

The grid keeps release 2.0's pitches and widths over the larger outline,
and the drop grows with the partition's power.

6 Scan
======

Chains stay within their domains. The scan shift check on the final
netlists passed every chain, with the lengths below.

=====  ==========  =======  ==========  ==========
Chain  Clock       Supply   Flops, 3.0  Flops, 2.0
=====  ==========  =======  ==========  ==========
0      clk         VDD_SW   1,589       1,408
1      clk         VDD_SW   1,590       1,408
2      clk         VDD_SW   1,590       1,409
3      clk         VDD_SW   1,589       1,408
4      clk         VDD_SW   1,590       1,408
5      clk         VDD_SW   1,590       1,409
6      sample_clk  VDD_SW   65          65
7      clk         VDD_AO   1,618       1,618
8      pclk        VDD_AO   778         778
9      pclk        VDD_AO   779         779
=====  ==========  =======  ==========  ==========

7 Power
=======

Sign-off's power check (typical corner, the workload run, the same windows,
period and parasitics flow as release 2.0) gave the figures below. Release
3.0 has no power goal.

=====================================  ===========  ===========  ========
Figure                                 Release 2.0  Release 3.0  Change
=====================================  ===========  ===========  ========
Partition, rounds window               42.22 mW     62.86 mW     +48.9%
Partition, dump window                 29.95 mW     32.25 mW     +7.7%
Top's own standard cells, rounds       3.81 mW      3.76 mW      -1.3%
Top's own standard cells, dump         4.76 mW      5.01 mW      +5.3%
Top less the partition, rounds         3.86 mW      3.81 mW      -1.3%
Top less the partition, dump           5.15 mW      5.70 mW      +10.7%
Block in all, rounds                   46.08 mW     66.67 mW     +44.7%
Partition per lag, rounds              0.880 mW     0.982 mW     +11.7%
=====================================  ===========  ===========  ========

``make l64-power-breakdown`` gives release 3.0 by unit, beside release
2.0's ``make lp-power-breakdown``. The partition's main units are given in
the following table (mW).

==========================  ===========  ===========  =========  =========
Unit                        2.0, rounds  3.0, rounds  2.0, dump  3.0, dump
==========================  ===========  ===========  =========  =========
Lanes                            24.128       37.498     16.185     18.603
Coherent stores                   9.181       15.901      4.868      4.669
Delay lines                       1.228        1.421      1.080      1.156
Replica generator and NCOs        2.668        2.858      2.087      1.863
Replica window                    1.070        1.168      0.772      0.622
Dump                              0.112        0.143      1.097      1.443
Shared clock tree                 2.261        2.212      2.260      2.211
Other units                       1.574        1.661      1.596      1.688
Total                            42.222       62.862     29.945     32.255
==========================  ===========  ===========  =========  =========

The power grows faster than the lag count in the rounds window. A lane
draws 0.586 mW against 0.503 mW, and the coherent stores 15.90 mW against
9.18 mW, because at 64 lags the swap uses every cycle of a slot: the
shadow and coherent-store gates, open in 24 of 32 cycles at 48 lags, are
open in every cycle (specification, section 15.8). In the dump window the
lanes correlate in 25% of the cycles instead of 33%, so the partition grows
by 7.7% only, and the window holds more of the dump than at 48 lags. At the
top the incoherent sum's read-modify-write carries 512 words a sum instead
of 384 (2.08 mW against 1.63 mW in the dump window).

8 Sign-off and own checks
=========================

Both whole runs with ``--record`` ended SIGNOFF PASS::

   SIGNOFF PASS corr_sw_l64: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS velour_corr_l64: 30 passed; not applicable: frozen, rebuilt, faults, record

The dump-window runs passed their power and drop checks
(``corr_sw_l64_dump`` 2 checks, ``velour_corr_l64_dump`` 3 with the bench).
The kit's extra DRC rules on both levels are given in section 9. The own
checks on the final layouts (``make l64-checks``) passed: scan shift
through all ten chains, the four-state reset check (8 resets), the
final-netlist power cycle (14 checks), flat timing, the flat clock tree,
strict antennas across the partition edge (0 markers), the spare check,
the floorplan check on the placed partition, the hand-off views with their
read-back, the gating check against the derivative's table (303 gates, 83
rows) with its selftest, and the status reset check (13 readings).

Coverage is 100% of lines and 99.25% of branches in the partition (one
branch more left uncovered than at 48 lags, the coherent store's
``coherent_store.sv:122`` else arm) and 99.24% and 98.64% at the top.
Sign-off's mutants check drew the same mutants as release 2.0's. The
partition caught 30 of 30 and 18 of 20, the top 28 of 30 and 17 of 20. The
seven survivors are settled by ``make l64-mutants`` on the derivative's
sources, as in release 2.0:

================================  ========  =====================================================
Survivor                          Level     Settled by
================================  ========  =====================================================
99, start_epoch held              corr_sw   Proved equivalent in functional operation
102, cs_rdata tag condition       corr_sw   Proved equivalent in functional operation
18, isolation cfg_req reset       top       Proved equivalent in functional operation (race: hold)
92, dump stamp gate settled       top       Gating check at 64 lags fails on the gate
93, accumulator high-bit load     top       Gating check at 64 lags fails on the gate
97, sts_batches without reset     top       Status reset check fails on BATCHES (test mode)
23, incoherent buffer read        top       Reason of ``tests/mutants/README.rst``; no port event
enable                                      of the nine runs differs (14,957,857 events)
================================  ========  =====================================================

The gating table's accumulator high-bit row keeps section 14.4's limits
(17% and 12%). A first derivation scaled them by the lanes' busy share to
8% in the dump window, and the check then failed on lane 63 at 8.6%; the
carries depend on the samples and the peaks, so the row keeps the limits of
48 lags (specification, section 15.8).

9 The kit's extra rules
=======================

The kit's extra DRC rules ran on both final levels
(``signoff/corr_sw_l64.extra_rules.toml`` and
``signoff/velour_corr_l64.extra_rules.toml``, each with ``--only drc``).
The top's first run failed because the partition's record run had emptied
its report folder while it ran, and it passed when run again::

   PASS  drc          3 of 3 items passed, 5785 s      (corr_sw_l64_extra_rules)
   PASS  drc          3 of 3 items passed, 1254 s      (velour_corr_l64_extra_rules)

The partition's run took 5,785 s against release 2.0's 5,103 s, beside the
other runs of this record.

10 Release runs
===============

Release 3.0 is commit 77e8734. The first clean ``make signoff``, of commit
3b342b2, was stopped after 25 minutes, when its log showed two faults in
the project's port comparison of surviving mutants. ``make signoff`` ran
release 2.0's port selftest beside ``lp-mutant-ports``, both simulated into
one reference folder, and one cut the other's record::

   FAIL run steering: reference record cut off, mutant pass, not compared
   FAIL 1 of 9 runs could not be compared

and release 3.0's reference folder was expanded before the port check's
folders were defined, so it lay at the file system's root. Commit 77e8734
gives the selftest a reference folder of its own and expands release 3.0's
when it is used, and changes nothing else. In the working build the
selftest and release 3.0's comparison then passed again.

The release runs of both configurations ran from a second clean checkout
of commit 77e8734 with an empty build folder, which built release 3.0 alone
(``make l64-final l64-sources l64-power-sources``, 258 s, the committed
source points rewritten unchanged), beside the clean ``make signoff`` and
so on a loaded machine::

   SIGNOFF PASS corr_sw_l64: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (53 min 40 s, --release)
   SIGNOFF PASS velour_corr_l64: 31 passed; not applicable: frozen, rebuilt, faults   (32 min 54 s, --release)

From a clean checkout of commit 77e8734 with an empty build folder, ``make
signoff`` rebuilt releases 1.0, 1.1, 1.2, 2.0 and 3.0 in 166 min 37 s and
exited 0, and all ten configurations ended SIGNOFF PASS::

   SIGNOFF PASS corr_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS corr_sw_metal: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS velour_corr: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS velour_corr_metal: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS corr_sw_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_sw_l64: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS velour_corr_lp: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS velour_corr_l64: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS corr_sw_eco: 31 passed; not applicable: levels, goals, faults
   SIGNOFF PASS velour_corr_eco: 33 passed; not applicable: faults

The dump-window runs of releases 1.2, 2.0 and 3.0 passed their power and
drop checks (release 2.0's goals included), ``make lp-power-breakdown`` and
``make l64-power-breakdown`` passed with every total within 0.1% of its
report, and ``make lp-abstract-check`` passed on both levels. Every own
check of the five releases passed, release 3.0's settlement of its
survivors among them. The final DEFs of releases 2.0 and 3.0 in the clean
build are equal byte for byte to those of the working build from which
sections 1 to 9 come, and so are release 3.0's in the second clean
checkout.

``runs/r16_release_checks.txt`` holds the verdict lines of these runs.
Continuous integration on commit 3e2ddd8 (``.ci/run`` from a clean clone,
empty HOME) passed 28 of 28 steps in 7 min 16 s, release 3.0's testbench,
coverage, gating, status reset and floorplan checks among them.

11 Not run or open
==================

* The bench's nine runs take 126.8 s at 64 lags against the sign-off
  bench's 40 s (open item bench_time, 97.4 s for release 2.0's in the same
  conditions).
* Three survivors are proved in functional operation only, and the status
  reset check kills survivor 97 in test mode only, since no functional
  reading shows it.
* The abstract has not been used in a chip-level place and route, and
  glitch power is not counted.
* The kit's extra DRC rules are not part of ``make signoff``, as for the
  earlier releases; they ran in the working build on the same layouts
  (section 9).
* Release 3.0 has no power goal, and the dump windows of the two releases
  hold different shares of dump and rounds, so their dump figures are not
  directly comparable (section 1).
* Section 6.3's "a third of its rate" is 33.5% at 64 lags (specification,
  section 15.5).
