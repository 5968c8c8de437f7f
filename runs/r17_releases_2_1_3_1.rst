=====================================================
r17 Releases 2.1 and 3.1: reset and power-down mends
=====================================================

Releases 2.1 and 3.1 are releases 2.0 (LAGS = 48) and 3.0 (LAGS = 64) with
five faults of the RTL mended. Both products take the same three patches on
top of their series: ``eco/06_reset_faults.patch`` (RTL),
``eco/07_fault_tests.patch`` (a test of each of faults 1 to 4) and
``eco/08_sample_zero.patch`` (the sample 0 window). The mends change only
the top's RTL and the partition's assertions, so both levels were taken
through the project's flow again (``make lp-final``, ``make l64-final``):
the partitions' netlists came out identical to those of releases 2.0 and 3.0
and every later stage of the partitions was kept, and both tops were placed
and routed anew.

The figures below come from the whole sign-off runs of the four
configurations with ``--record`` in the working build, the dump-window runs,
and the project's own checks on the same final layouts (``make lp-checks``,
``make l64-checks``). Section 8 gives the run from a clean checkout.

1 Faults and mends
==================

Each of the first four faults has a test in the testbench, which fails on
the sources of releases 2.0 and 3.0 and passes on those of releases 2.1 and
3.1 at both lag counts. The tests were written from the documents and the
faults' descriptions, apart from the mends.

=====  ==========================  ===============================  ===============================  ==================================
Fault  Seen                        Cause                            Mend                             Test (run), failing on 2.0 with
=====  ==========================  ===============================  ===============================  ==================================
1      Power-up on the answer to   S_DOWN_ACK left on ``!req &&     S_DOWN_ACK leaves only after     ``withdrawn_power_up`` (power),
       a withdrawn request         !ack_sync`` in the first cycle   ``pwr_sw_req`` has been low      swept 5 to 75 ns: "pwr_sw_req rose
                                   of ``req`` low, while            three pclk cycles, on every      while pwr_sw_ack was still high",
                                   ``ack_sync`` lags the port by    path into it, resets included    and the RTL's assertion
                                   two cycles                                                        "Never on the regulator's stale
                                                                                                     answer"
2      A read cut by ``rst_n``     ``prdata`` loaded only on an     A cancelled wait loads 0         ``reads_cut_by_rst_n`` (resets):
       returns the previous        answer or a finished wait                                         "CS_DATA read cut by rst_n:
       read's data                                                                                   PSLVERR 1, PRDATA 0x00000001",
                                                                                                     and the same for BATCHES
3      STATUS.running 0 just       Bit 2 was ``~idle_sync``, which  Bit 2 is ``~static_ok``          ``running_from_run_write`` (apb):
       after RUN = 1               falls only after the request                                      "STATUS 0x00000001 in read 0
                                   has crossed and come back                                         after the RUN write", in 8 of 8
                                                                                                     starts
4      presetn in an epoch's       The partition's check of the     The check moves to the top,      ``presetn_in_first_round``
       first round fires the       config answer cannot see the     where the clamps are seen, and   (stops): "corr_sequencer.sv:747:
       config-port assertion       clamps, which presetn engages    counts only requests that        Assertion failed"
                                   while the partition runs         passed them
=====  ==========================  ===============================  ===============================  ==================================

Fault 4 shows only through the RTL's assertions, which the testbench runs
with; no effect at the block's ports was found. The test makes one trial (a
presetn pulse 20 cycles after a strobe, held 70 pclk cycles) and then checks
that the correlator powers up and runs again.

2 Reset crossings (fault 5)
===========================

No simulation shows fault 5, so its mend is shown by the reset structure.
Each path of the fault is listed below with the structure that replaces it.

==================================  ==========================================  ==========================================
Path                                Release 2.0                                 Releases 2.1 and 3.1
==================================  ==========================================  ==========================================
EPOCH_CYCLES write decision         ``epoch_pending``, cleared asynchronously   ``epoch_pending_seen``, a register that
(register kept through ``rst_n``)   by ``rst_n`` (``epoch_in_force``,           follows ``epoch_pending`` a cycle late
                                    ``epoch_req``)
Static and INCOH_EPOCHS writes      ``static_ok`` (``ctrl_run``, ``run_req``,   ``static_ok_seen``, likewise
                                    ``run_ack_sync``, ``idle_sync``)
CS_ADDR step                        ``cs_done`` and the cancel, cleared by      The step taken a cycle later from
                                    ``rst_n``                                   ``cs_step_seen``
Timebase commit (``last_count``,    ``epoch_cycles`` and ``commit_req_sync``,   ``commit_cycles``, a copy made when the
kept through presetn)               both cleared by presetn between clk edges   request rises and reset by ``rst_n``
                                                                                alone; the timebase's handshake reset
                                                                                by ``rst_n`` alone
Length in force (kept through       Loaded from ``epoch_cycles`` on             Loaded from ``commit_cycles`` on the
presetn)                            ``epoch_req`` and the acknowledge           acknowledge alone
Steering commit (active registers,  Staging and ``arm_sync`` cleared by         The arm requests take presetn at once,
kept through presetn)               presetn between clk edges                   the staging three pclk edges after its
                                                                                synchronizer; the steering's handshake
                                                                                reset by ``rst_n`` alone
Register file and bridges           presetn between pclk edges                  presetn retimed by three flops
                                                                                (``u_pclk_retime``), at once only with
                                                                                ``rst_n`` asserted too
==================================  ==========================================  ==========================================

The staging is reset at least two pclk periods (40 ns) after the arm
request falls, and the steering sees the request fall within three clk
periods (26.1 ns), so the strobe can no longer copy the staging when it
changes. This holds for pclk up to 75 MHz, against its 50 MHz.

``make reset-sources`` traces the reset pin of every register of the top's
final netlist that its rules name back to its reset synchronizers. It
passes on both new tops and fails on release 2.0's::

   PASS reset sources: 2008 registers under 14 rules                    (releases 2.1 and 3.1)
   FAIL u_epoch_timebase.*: 3 of 69 registers not reset by u_clk_rst alone: u_epoch_timebase.commit_ack$_DFFE_PN0P_ (u_clk_apb_rst u_clk_rst), ...
   FAIL u_steering.*: 24 of 376 registers not reset by u_clk_rst alone: ...
   FAIL u_regfile.*: 1460 of 1460 registers not reset by u_pclk_retime alone: ...
   FAIL reset sources: 1973 registers under 14 rules                    (release 2.0)

``make reset-sources-selftest`` puts the timebase's acknowledge back on
presetn's clk reset and must see the check fail. The crossing table of the
specification, section 7.2, gives the assertion side of both resets, and the
sign-off configurations of releases 2.1 and 3.1 list the copy of the epoch
length (``u_regfile.commit_cycles``) and the resets' assertion.

The first build with the retiming left ``s_apb_pready`` and ``s_apb_pslverr``
unknown for three pclk edges at power-on, which the four-state reset check
and the final-netlist power cycle caught (``FAIL power-on: 12222 samples,
483 with VDD_SW off, 2 unknown``). The retiming flops are now cleared at
once when ``rst_n`` is asserted too, where no register keeps its value.

3 Testbench
===========

All nine runs pass at both lag counts with the RTL's assertions on, in the
sign-off bench: 94 s for release 2.1's nine runs and 105 s for release 3.1's
in their sign-off runs (95 s and 111 s in the tops' runs), against 40 s. The
cases of patch 07 add 17.4 us of simulated time to the power run, 9.0 us to
resets, 12.0 us to apb and 189 us to stops.

Patch 08 counts the sample_clk edges after the enable's rise and requires
the first packet to match the model with sample 0 on the second of them. All
35 starts of each release land on that edge. ``make sample-zero-selftest``
runs the stream run on two copies of release 2.1's sources, with a third
flop and with a single flop on the enable, and both fail::

   stream: sample 0 not taken on the second sample_clk edge after the enable; the first packet puts it 1 edge later
   stream: sample 0 not taken on the second sample_clk edge after the enable; the first packet puts it 1 edge earlier

The bench before patch 08 passed both copies. The final-netlist power-cycle
bench builds its sessions through the same package and keeps the search over
edges 0 to 3; only the main bench is held to the edge.

4 Layout and timing
===================

Synthesis of both partitions gave netlists identical to those of releases
2.0 and 3.0 (the same cell report checksum), so no partition stage ran again
and their layouts, views and figures are those of runs r15 and r16. The tops
were synthesized, placed and routed anew on the same outlines, pins and
grids. The figures are given below.

============  ==========  ==========  ==========  ==========
Figure        2.0 top     2.1 top     3.0 top     3.1 top
============  ==========  ==========  ==========  ==========
Synthesized   9,953       9,935       9,923       9,932
Placed cells  14,370      14,437      14,249      14,432
Setup (ns)    +0.718      +0.497      +0.613      +0.585
Hold (ns)     +0.072      +0.083      +0.066      +0.099
Own power     3.81 mW     4.09 mW     3.76 mW     3.78 mW
IR, worst     0.099%      0.100%      0.152%      0.150%
============  ==========  ==========  ==========  ==========

Release 2.1's worst setup path is in shift mode at the slow corner, +0.721
ns in func. The top's own power in the rounds window is 0.28 mW above
release 2.0's at 48 lags and 0.02 mW above release 3.0's at 64, against a
goal of 8.03 mW. Placed cells include the spare cells.

5 Hand-off constraints
======================

The hand-off SDC check of release 2.1 failed at the slow corner: every pclk
port group was 40 ps off flat timing, against a tolerance of 30 ps, and the
first build of release 3.1 showed the same on clk at the typical corner.
The check's flat timing read the constraints before the wires, so
``at_mean_arrival`` chose the budgets' reference register from clock
arrivals without parasitics. Flat timing now reads the wires first, and the
hand-off SDC counts from the register that the budgets name, one session a
corner. Release 2.1's hand-off SDC then equals flat timing at every port
group and corner (0.000 ns), and the timing models stay within 17 ps.

The partition's own timing views (``flow/views.tcl``) and the whole block's
timing models read the constraints before the wires too. Their arcs do not
depend on the budgets' reference, and they pass their comparison with flat
timing, but they were not rebuilt with the new order, since the partition's
views feed the top's layout.

6 Own checks
============

The project's own checks ran on the final layouts of both releases, in the
working build and again in ``make signoff`` from a clean checkout (section
8). Their verdicts are given below.

=============================  ==========================================  ==========================================
Check                          Release 2.1                                 Release 3.1
=============================  ==========================================  ==========================================
Scan shift, final netlists     PASS all 7 and all 10 chains                PASS all 7 and all 10 chains
Four-state reset               PASS all 8 resets                           PASS all 8 resets
Final-netlist power cycle      PASS all 14 checks                          PASS all 14 checks
Flat timing                    36 of 36 rows                               36 of 36 rows
Flat clock tree, clk           2.373 / 0.309 ns slow, 1.486 / 0.192 typ,   2.447 / 0.397 ns slow, 1.510 / 0.215 typ,
(insertion / skew)             0.996 / 0.142 fast                          0.988 / 0.118 fast
Strict antennas, top's GDS     0 markers                                   0 markers
Spare cells                    PASS all, both levels, selftest fails       PASS all, both levels
                               every planted fault
Reset sources                  2,008 registers under 14 rules, selftest    2,008 registers under 14 rules
                               fails
Gating                         PASS, 279 gates; selftest and gate kills    PASS, 303 gates at 64 lags
Status counters after reset    PASS all 13 readings, BATCHES mutant fails  PASS all 13 readings
Power wait                     PASS all 248 checks, mutant 3 fails         PASS all 248 checks
Reset check on mutant 99       fails with APB outputs unknown at power-on  (the same sequencer and register file)
Port events of mutants         no event differs in 9 runs                  no event differs in 9 runs
Sample 0 selftest              both moved copies fail                      (run on release 2.1's sources)
Hand-off views and read-back   PASS; hand-off SDC equal to flat timing     PASS
Abstracts                      both equal the released shapes              (its own outline, release 3.0's)
=============================  ==========================================  ==========================================

The mutant settlements of releases 2.0 and 3.0 were repeated on the new
sources: the three proofs of each release ended EQUIVALENT, the gating
check failed the two gates held open, and the status reset check failed
``sts_batches`` without its reset. The two survivors that the mends add are
settled in ``tests/mutants/README.rst``.

7 Sign-off
==========

All four configurations ended SIGNOFF PASS in whole runs with ``--record``
in the working build::

   SIGNOFF PASS corr_sw_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS velour_corr_lp: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS corr_sw_l64: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS velour_corr_l64: 30 passed; not applicable: frozen, rebuilt, faults, record

The dump-window runs passed their power, drop and goal checks. The kit's
extra rules passed on both new tops (``velour_corr_lp_extra_rules``: drc 3
of 3, 1,123 s; ``velour_corr_l64_extra_rules``: 1,151 s); the partitions'
layouts are those of r15 and r16, whose extra-rule runs passed. The power of
both windows is given below.

==========================  ==============  ==============  ==============  ==============
Window                      2.1 partition   2.1 top's own   3.1 partition   3.1 top's own
==========================  ==============  ==============  ==============  ==============
Rounds                      42.22 mW        4.09 mW         62.86 mW        3.78 mW
Dump                        29.95 mW        5.03 mW         32.25 mW        5.05 mW
Goal (rounds, dump)         52.7, 41.2      8.03, 8.16      none            none
==========================  ==============  ==============  ==============  ==============

Static drop is at most 0.315% in the partition and 0.105% at the top for
release 2.1, and 0.471% and 0.162% for release 3.1. Mutants: the partitions
caught 30 of 30 and 18 of 20 control mutants, the tops 27 of 30 and 16 of
20, in both releases.

The release runs (``--release``) of the four configurations were not made in
this run.

8 Clean checkout
================

``make signoff`` ran twice on clean checkouts with empty build folders and
the machine shared with other work.

The first run, of commit 9a7d365, exited 2 after 4,898 s. The strict
antenna check of release 2.1 was stopped by a kill meant for another build, and both tops
ended SIGNOFF FAIL on the record alone, because that commit's
``runs/signoff.csv`` still held release 2.0's and 3.0's top figures; every
other check of the four configurations passed.

The second run, of commit ea6b5e3, which holds the new records, exited 2
after 4,443 s::

   SIGNOFF PASS corr_sw_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_sw_l64: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS velour_corr_lp: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS velour_corr_l64: 31 passed; not applicable: frozen, rebuilt, faults

All four configurations passed, the tops' figures equal to the working
build's record, and every own check of section 6 passed with its selftest
and mutant kills, but the port comparison of ``make lp-checks`` swept in the
new settle mutant, whose port events differ (``pwr_sw_req`` 240 ns later in
the power run)::

   FAIL port events differ or the bench fails in 3 of 9 runs
   make[2]: *** [tests/mutants/ports.mk:62: mutant-ports-lp_settle_wait] Error 1

The run therefore stopped before the dump windows, the power breakdowns and
the abstract comparison. Commit 633c8cc leaves the two survivors that own
checks kill out of the port comparison. The steps that had not run were then
made in the same clean build on that commit:

::

   PASS no port event differs in 9 runs (14993322 events)      (each of the 8 other lp_ mutants)
   SIGNOFF PARTIAL corr_sw_lp_dump (not signed off): 3 passed       (power, ir, goals)
   SIGNOFF PARTIAL velour_corr_lp_dump (not signed off): 5 passed   (placement, bench, power, ir, goals)
   SIGNOFF PARTIAL corr_sw_l64_dump (not signed off): 2 passed      (power, ir)
   SIGNOFF PARTIAL velour_corr_l64_dump (not signed off): 3 passed  (bench, power, ir)
   power breakdown: PASS, every table total within 0.1 % of the report   (both releases)
   PASS abstract corr_sw: outline, pins and supply taps equal the released abstract's
   PASS abstract velour_corr: outline, pins and supply taps equal the released abstract's

A whole ``make signoff`` of commit 633c8cc from a clean checkout was not
run.

Later commits change documents only. CI on commit ea6b5e3 (a clean clone,
an empty HOME) passed 32 of 32 steps in 902 s, beside the clean run.
