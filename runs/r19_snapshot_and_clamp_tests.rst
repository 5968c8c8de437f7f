========================================================================
r19 Releases 2.2 and 3.2: tests of the snapshot bridge and the clamp cut
========================================================================

Releases 2.2 and 3.2 keep their RTL, netlists and layouts (run r18). Two
patches of the testbench join the series of both products, and ``make
signoff`` ran again on a clean checkout of eb808dd with an empty build
folder, with the record, and the release runs on the same build.

1 Snapshot request left up on a cancel
======================================

Sign-off's mutants check of run r18 left mutant 9 of both tops alive: in
``status_snapshot.sv``, the request that a cancel withdraws is left up
instead. A snapshot read cut by ``rst_n`` ends with PSLVERR as it must, but
the clk side serves the stale request once it leaves reset, and a snapshot
read that starts before that answer has come is answered by it, with a word
taken before the read began. Every counter that can be read so soon after
``rst_n`` is 0, so only the latency shows it.

``eco/11_snapshot_tests.patch`` holds every snapshot read that ends without
PSLVERR to at least two wait states: the request's two flops in clk and the
acknowledge's two flops in pclk (Velour-CORR Specification, section 7.2)
take at least two pclk edges after the access begins. The bus master
records each transfer's wait states, address and response as it samples
PREADY, and the bench's pclk process checks them. The resets run then cuts
a DROPPED_SUMS read with ``rst_n`` four times and reads DROPPED_SUMS back to
back from each release until a read ends without PSLVERR. The releases are
placed at 1.0, 1.5 and 4.0 ns after a clk edge and 1 to 6 ns before the next
pclk edge, so that the first good read starts while a stale request would
still be up.

The table gives the wait states of the first good read of each trial, from
the sign-off bench's runs.

=====  =================================  =============  ===============
Trial  Release (after clk, before pclk)   Release 2.2    Mutant 9
=====  =================================  =============  ===============
1      1.0 ns, 1.04 ns                    4              1 (FAIL)
2      1.5 ns, 1.38 ns                    4              1 (FAIL)
3      4.0 ns, 2.35 ns                    5              6
4      4.0 ns, 5.80 ns                    5              8
=====  =================================  =============  ===============

A copy of the sources with the mutant applied fails the resets run at both
lag counts, in the project's simulator and in the sign-off bench
(``--only bench``), with::

   ERROR at 955200: DROPPED_SUMS read answered after 1 wait state, 2 at least for its request to cross into clk and back

The unmutated sources pass all nine runs in both. Over the nine runs the
fewest wait states of a snapshot read is 4. A first form of the check that
sampled the bus in the bench's pclk process passed the mutant in the
sign-off bench: its simulator orders the master's updates differently, and
the check counted no read at all.

2 The clamp cut before a strobe on the mended tops
==================================================

The test of fault 2 of run r18 (``presetn_before_strobe`` in the stops run)
places the presetn fall for release 2.1's window. Releases 2.2 and 3.2 take
presetn into the power sequencer through three retiming flops, so the
clamps engage later. With the cut terms of the sequencer's seven-cycle
assertion removed, a copy of the 2.2 and 3.2 sources passed the stops run:
the test no longer met a cut DELAY request, and the assertion's
qualification was never exercised.

``eco/12_strobe_window_test.patch`` runs the case a second time, with the
fall on the pclk edge between the eleventh and the tenth clk edge before
the edge that ends the strobe's cycle. A sweep of the fall in 2.5 ns steps
gave the window in which the clamps cut the request and every check passes:
the edge that takes the fall 77.4 to 103.5 ns before the strobe's end edge,
the same at both lag counts. The placement lies 12.6 and 13.5 ns inside its
two ends. The copies without the cut terms now fail the stops run at both
lag counts, in the project's simulator and in the sign-off bench::

   fail run/test=stops: %Error: corr_sequencer.sv:750: Assertion failed in velour_corr_tb.dut.u_sw.u_sequencer

The first placement is kept, since it is the one that fails on releases
2.1 and 3.1. The stops run grows by 150,000 cycles, and its watchdog goes
from 7,000 to 8,500 us.

3 The kit's extra DRC rules
===========================

The kit's extra rules ran on both new tops in run r18's clean build
(``signoff/velour_corr_lp.extra_rules.toml`` and
``velour_corr_l64.extra_rules.toml``, each with ``--only drc`` and an
``--out`` of its own). The final DEF files of both tops in r19's build are
byte-identical to those of r18's, while the GDS files differ in their bytes
and the rules were not run on r19's::

   PASS  drc          3 of 3 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 1713 s

4 Clean checkout and release runs
=================================

``make signoff`` ran on a clean clone of eb808dd with an empty build
folder and ``SIGNOFF_FLAGS=--record``, and passed whole: every own check of
both releases, the four record runs, the dump-window runs, the power
breakdowns and the abstract comparison (125 min, exit 0, the machine
loaded). The release runs started as each record run ended, on the same
build.

=================  ==============================  ==============================
Configuration      Record run                      Release run
=================  ==============================  ==============================
corr_sw_lp         SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
corr_sw_l64        SIGNOFF PASS, 28 checks         SIGNOFF PASS, 29 checks
velour_corr_lp     SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
velour_corr_l64    SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
=================  ==============================  ==============================

The tops' mutants check caught 27 of 30 (release 2.2, mutant 1 proved
equivalent) and 26 of 30 (release 3.2, 86.7%, mutant 1 a survivor) in both
runs, with mutant 9 caught by the resets run at both lag counts. In the
record runs the testbench took 139 s and 154 s (tops) and 113 s and 132 s
(partitions) on a loaded machine. The recorded figures equal those of r18
(``runs/signoff.csv`` is unchanged), as do coverage, slack, power and drop.
The same clean checkout passed the continuous integration script with an
empty HOME (32 of 32 steps); it ran at low priority and was paused while
the tops' mutants ran, so its time says nothing.

5 Not done
==========

* The test of fault 1 has always seen 7,980 taken: the paths where the
  request is dropped, or where an arm is taken with its new values, have not
  run.
* The snapshot check bounds the latency from below only, and the bound is
  two wait states where the design shows four; a mutant that answers one or
  two wait states early but not sooner would pass it.
