============================================================
r18 Releases 2.2 and 3.2: reset handshake and crossing mends
============================================================

Releases 2.2 and 3.2 are releases 2.1 (LAGS = 48) and 3.1 (LAGS = 64) with
three faults of the RTL mended. Both products take two more patches on top
of their series: ``eco/09_reset_overlap.patch`` (RTL) and
``eco/10_overlap_tests.patch`` (a test of each of the first two faults).
The mends change the top's RTL and one assertion of the partition, so both
levels were taken through the project's flow again (``make lp-final``,
``make l64-final``): the partitions' netlists came out identical to those of
releases 2.1 and 3.1 (and so to 2.0 and 3.0), every later stage of the
partitions was kept, and both tops were placed and routed anew.

The figures below come from ``make signoff`` on a clean checkout of
13bf67f with an empty build folder, which runs the flow, the project's
own checks and the sign-off command on the four configurations with
``--record``, and from the release runs on the same build (section 7).

1 Faults and mends
==================

=====  ==========================  ===============================  ===============================  ==================================
Fault  Seen                        Cause                            Mend                             Test (run), failing on 2.1 with
=====  ==========================  ===============================  ===============================  ==================================
1      presetn as the timebase     ``epoch_req`` reset by the       presetn no longer withdraws the  ``presetn_across_commit`` (apb),
       takes a new length leaves   retimed presetn while the        epoch length request (rst_n      two trials: "STATUS after the
       that length in force,       timebase may have taken it: the  alone); the run and arm          release: 0x008 reads 0x00000000,
       unseen                      late acknowledge ends the        requests fall at once and are    expected 0x00000010" and "epoch of
                                   request for the reset length,    released one pclk edge after     7980 cycles from the reset
                                   which is taken as in force       the register file                length's commit, 115000 expected"
2      presetn just before a       The partition's seven-cycle      The check ends when channel 0's  ``presetn_before_strobe`` (stops):
       strobe, while running,      check counts on a DELAY answer   DELAY request got no answer;     "corr_sequencer.sv:743: concurrent
       fires the partition's       that the clamps cut              the top's check of every answer  assertion failed"
       steering check                                               through the open clamps covers
                                                                    the rest
3      A read cut by ``rst_n``     Response registers kept through  Decisions and read values from   none; the reset crossing check
       can end with a mixed word   ``rst_n`` loaded from            copies registered one cycle      fails on the tops of releases 2.1
       or split response           ``clk_ready_sync``, bridges'     earlier; the bridges answer one  and 3.1 (section 2)
       registers                   acknowledges and read words,     edge after their acknowledge
                                   which ``rst_n`` clears between   synchronizers, which have no
                                   pclk edges                       reset; unreset read words; the
                                                                    sequencer on the retimer
=====  ==========================  ===============================  ===============================  ==================================

Fault 1's test places the fall of presetn so that the register file takes
it on the first pclk edge after the timebase takes the length, 62.45 and
74.45 ns before the edge that ends the strobe's cycle on release 2.1; the
first trial also arms channel 3 across presetn and checks the reset
length's whole epoch and the next start's steering. Fault 2's test places
the fall 1 ns before the pclk edge whose next clk edge comes four cycles
before the strobe's end, held 70 pclk cycles, and checks the power-down,
the strobe, the reset length's epoch and the next start's packet against
the model. Both fail on the sources of releases 2.1 and 3.1 and pass on
2.2 and 3.2, in the project's simulator and in the sign-off bench's.

Two assertions of patch 09 state the handshakes: an arm request is up only
while its channel is armed and no staging write is taken meanwhile, and the
length that the register file takes as in force at an acknowledge is the
one that the timebase took. In directed sweeps of presetn outside the bench
both fire on copies of the mended sources with the structure of release 2.1
put back, and neither fires on the mended sources (73 and 63 placements).
A first form of the staging check, ``$stable`` of the staging registers,
failed in the sign-off bench's simulator at the first arm of every run,
with the staging unchanged, while the project's simulator passed it; the
registers sit behind gated clocks, and the check is now stated on the
staging writes' enables.

2 Reset crossings (fault 3)
===========================

No simulation meets fault 3's sub-nanosecond window, so its mend is shown
by structure. ``make reset-sources`` now also traces, for the register
file, both bridges, the steering and the timebase, each register's next
state (its data input and the enable of every clock gate on its clock path,
with ``test_mode`` and ``scan_en`` at 0) back to the registers that load it,
proves each dependence, and fails where a register that keeps its value
through one reset depends on a register that the other reset changes
between its clock edges. Exemptions name one register each, with a reason,
are held to their form, and fail if they clear nothing: copies registered
one cycle earlier (one bit, no reset), first stages of synchronizers, the
steering's staging held by the arm, and the bridges' read words without
reset (``unread``).

====================  ============================================================
Netlist               Result
====================  ============================================================
Release 2.1, final    FAIL: 852 findings on 57 lines, among them ``u_regfile.pready``,
                      ``pslverr``, ``waiting`` and ``prdata`` loaded from
                      ``u_regfile.u_status_sync.q``; ``cs_wdata``, ``cs_write``,
                      ``snap_select``, the bridges' ``pending`` and ``req`` from
                      ``powered``, ``ctrl_run``, ``run_req`` and the bridges'
                      synchronizers; ``arm_pending`` and ``arm_req`` from
                      ``u_regfile.u_ack_sync.q``; ``prdata`` from
                      ``u_cs_bridge.rdata`` and ``u_status_snapshot.data``
Release 3.1, final    FAIL: the same findings
Release 2.2, final    PASS: 2,021 registers under 20 rules; 2,147 registers in the crossing
                      scope (1,558 kept through ``rst_n``, 617 through presetn), 0
                      findings, 959 exempt
Release 3.2, final    PASS: the same figures
====================  ============================================================

``make reset-sources-selftest`` rewires the final netlist twice and must
see the check fail: the timebase's acknowledge on presetn's clk reset, and
the error response's data input ORed with the clk-ready status straight
from ``u_regfile.u_status_sync``. A copy of the rules that names
``u_regfile.prdata`` as unread fails with "has a reset".

The ``unread`` exemption rests on timing that the check does not prove: a
bridge answers one pclk edge after its acknowledge synchronizer shows the
acknowledge, so a word loaded as a reset is asserted reaches the register
file at its fourth pclk edge at the earliest, after the cancel (``rst_n``,
from the second edge) or the retimed reset (presetn, the third) has ended
the wait (Velour-CORR Specification, section 7.2).

The cases outside the check's scope that the RTL's trace found on release
2.1 and patch 09 mends: the sequencer's decodes kept through presetn were
loaded from its state, which presetn cleared at once (now on the retimer),
and the run synchronizer, the config port and the incoherent sum's start
registers from ``run_sync``, which presetn's clk reset cleared at once (now
on ``rst_n`` alone, with ``run_req`` falling at once with presetn). The
stream queue and the buffers' output registers, without reset, load from
registers that ``rst_n`` clears and are read only after a later load.

3 Testbench
===========

All nine runs pass at both lag counts with the RTL's assertions on. In the
sign-off bench of the clean run they took 99 s (release 2.2) and 121 s
(release 3.2) in the tops' runs and 119 s and 144 s in the partitions',
the machine loaded, against 40 s (open item bench_time). Patch 10 adds
171,877 cycles to the apb run and 150,010 to the stops run; each extra
presetn costs an epoch of the reset length, 115,000 cycles.

The final-netlist power-cycle bench now holds each start's first packet to
sample 0 on the second ``sample_clk`` edge after the enable, counted as the
main bench counts it, with a verdict of its own: ``PASS all 15 checks`` on
both releases (257 s and 246 s). ``make power-cycle-sample-zero-selftest``
edits copies of the final partition netlist, with the enable through one
flop and through three (a spare flop as the middle stage), and the bench
fails both starts on each copy of each release::

   ERROR at 1072753000: before presetn: sample 0 not taken on the second sample_clk edge after the enable; the first packet puts it 1 edge later
   power cycle failed sample 0 one edge later, as it must
   power cycle failed sample 0 one edge earlier, as it must

The bench before this change passed both copies (offsets 0 and 2).

4 Layout and timing
===================

The partitions' synthesized netlists are byte-identical to those of
releases 2.1 and 3.1, so their layouts are kept. The tops synthesize to
10,047 and 10,037 cells (9,935 and 9,932 before) and place 14,619 and
14,397 cells. Sign-off's timing of the tops: setup +0.811 ns and +1.166 ns
(slow, func), hold +0.071 ns at both (fast); flat timing across both levels
passes every mode and corner (release 3.2: setup 0.639 ns, hold 0.044 ns at
worst). The top's own power of release 2.2 is 3.94 mW and 4.88 mW in the
rounds and dump windows; the tops' IR drop is at most 0.101% and 0.107%
(2.2) and 0.149% and 0.159% (3.2). Layout pictures:
``runs/velour_corr_2_2_gates.png`` and ``runs/velour_corr_3_2_gates.png``.

5 Own checks
============

Every own check of ``make lp-checks`` and ``make l64-checks`` passed in the
clean run: scan shift (7 and 10 chains), the four-state reset check (8
resets), the power cycle and its sample 0 selftest, flat timing and the flat
clock tree, strict antennas (0 markers), the spare cells and their selftest,
the reset sources and crossings with both selftests, the gating, status
reset and power-wait checks with their mutants, the port comparison of
mutants, the mutant proofs, the hand-off views, their read-back and
selftests, and (after the make's stop) the abstract comparison, which finds
outline, pins and taps equal to the released abstracts. 29 selftests
reported their failure on a bad input, as they must. The kit's extra DRC
rules were not run on the new tops.

6 Sign-off
==========

====================  ===============================  ===============================
Configuration         Record run (``make signoff``)    Release run (same build)
====================  ===============================  ===============================
``corr_sw_lp``        SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks (48 min)
``corr_sw_l64``       SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks (53 min)
``velour_corr_lp``    SIGNOFF PASS, 30 checks          SIGNOFF PASS, 31 checks (31 min)
``velour_corr_l64``   SIGNOFF FAIL: mutants            SIGNOFF PASS, 31 checks (30 min)
====================  ===============================  ===============================

Release 3.2's top caught 25 of 30 mutants in its record run and 26 of 30 in
its release run: mutant 1 (the delay line's ``out_load[0]`` held at 1)
survived only the first. Mutant 9 (``status_snapshot.sv`` line 57, the
snapshot request left up on a cancel) survived every top run of both
releases and has no test or proof yet (``tests/mutants/README.rst``). The
partitions caught 30 of 30 and 18 of 20, as in r17.

7 Clean checkout and release runs
=================================

``make signoff`` ran on a clean clone of 13bf67f with an empty build folder
(87 min, exit 2 after ``velour_corr_l64``'s record run). A first clean run
of 6a0e151 was stopped when a preview of the sign-off bench in the working
build failed every run on the ``$stable`` form of the staging check
(section 1); 13bf67f states it on the write enables. The make's remaining
steps (``signoff-lp-dump``, ``signoff-l64-dump``, both power breakdowns and
``lp-abstract-check``) then passed in the same build (21 min), and the
release runs of the four configurations ran there too. The recorded figures
of the tops were committed from that run. A whole ``make signoff`` that
passes has not been made for releases 2.2 and 3.2.
