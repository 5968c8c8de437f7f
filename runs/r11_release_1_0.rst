=================
r11 Release 1.0
=================

Release 1.0 is built from a clean checkout with an empty build folder:
``make signoff`` once, then ``signoff run ... --release`` on the partition
and on the top. The first candidate, commit 6d5f14a, failed sign-off at the
top. The cause was found and mended in two commits, and release 1.0 is
commit 68289e4. The hand-off views of ``make views`` come from
its final databases.

1 First candidate
=================

From a clean checkout of 6d5f14a, ``make signoff`` took 58 min 50 s on this
machine (both levels to GDS in about 5 min). The partition came out byte for
byte equal to r10 and ended SIGNOFF PASS. The top ended SIGNOFF FAIL on two
checks, and the project's flat timing failed with it::

   FAIL  slack   recovery/shift/slow_1p08V_125C: -1.45 ns (at least 0), rst_n to
                 u_power_sequencer.release_reset$_DFFE_PN0P_/RESET_B; 1 of 2977 endpoints miss
   FAIL  record  setup_slack_ns -1.45, recorded as 0.59732 (within 0.174)
   FAIL flat timing: shift slow pclk: setup WNS -1.5501 ns, hold WNS 0.3234 ns

No release run was started on this candidate.

2 Cause
=======

**The r10 top was placed against an older timing view of the partition.**
The top's placement stages read the partition's Liberty view, but their
stamps listed only the previous stage's database. A new view of the same
partition leaves the floorplan's content unchanged, so the r10 build kept a
top placement made against an earlier view, and only the clean build
placed it against the final one. Every stage that reads the libraries now
stamps them (167ed4c), and the working build then equalled the clean one
byte for byte.

**The sequencer's release flop sits at the west edge.** In the clean
placement the flop ``u_power_sequencer.release_reset`` is placed at
(9.6, 650.2) um, beside the partition's sample-side reset pin, which its
output gates. Its reset comes from ``rst_n`` on the east edge through the
bypass of ``u_aon_rst``. In functional mode that path starts at the
synchronizer and has a pclk period, so slew and length repair had strung
68 small buffers (``rebuffer``, ``load_slew``, ``max_length``) along its
2.9 mm. In shift mode ``rst_n`` reaches the flop straight from the port
under the 8.0 ns bound, and the chain took 9.24 ns. The flow times the
functional mode only, so nothing repaired it.

3 Fix
=====

The top's ECO now runs a round in shift mode ahead of the functional one
(``ECO_MODES`` in the back-end make include), and every ECO round removes
chains of more than eight such buffers on a failing path before its
repairs, so that slew repair buffers the net again (68289e4). The partition
keeps its functional round only, and its layout is unchanged. The flow's
figures for the path are listed below.

====================================  ===========  ===========
Figure (shift mode, top)              Before       After
====================================  ===========  ===========
Setup WNS, slow (flow, extracted)     -1.561 ns    +1.065 ns
Hold WNS, fast (flow, extracted)      -0.013 ns    +0.079 ns
Chain buffers removed                              68
Cells added, removed                               84, 68
Flat timing, shift, slow, pclk        -1.550 ns    +1.065 ns
====================================  ===========  ===========

4 Release runs
==============

From a clean checkout of 68289e4 with no build folder, ``make signoff`` took
67 min 25 s, beside a CI run of the same commit (10 min 49 s, 11 passed).
Both levels came out of the flow byte for byte equal (DEF) to the working
build. The partition is also equal to r10's. The release runs followed, one
a level, side by side with their own out folders. The verdicts and times
are listed below.

==================================  ===========================================  ===========
Run                                 Verdict                                      Time
==================================  ===========================================  ===========
make signoff, own checks and views  all pass, every failing case fails           67 min 25 s
signoff run corr_sw                 SIGNOFF PASS, 29 checks                      in the above
signoff run velour_corr             SIGNOFF PASS, 31 checks                      in the above
signoff run corr_sw --release       SIGNOFF PASS, 29 checks, release             38 min 59 s
signoff run velour_corr --release   SIGNOFF PASS, 31 checks, release             26 min 5 s
==================================  ===========================================  ===========

The last lines of the two release runs::

   SIGNOFF PASS corr_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS velour_corr: 31 passed; not applicable: frozen, rebuilt, faults

Both release reports give ``release: true`` and nothing not run. The check
lines of both runs are kept in ``r11_release_checks.txt`` beside this record. Each notes
that the kit's extra DRC rules are left out of a release of over 10,000
cells (section 6).

5 Figures against r10
=====================

The release's figures are listed below beside those of r10 that the README
gave. The partition is unchanged. The top differs by its placement against
the final partition view and by the shift-mode ECO round.

=====================================  ======================  ======================
Figure                                 r10 (04a6e89)           r11 (68289e4)
=====================================  ======================  ======================
Setup, top (worst of every mode)       +0.597 ns               +0.730 ns
Setup, top, shift, slow                                        +1.151 ns
Hold, top                              +0.091 ns               +0.076 ns
Setup and hold, partition              +0.064, +0.071 ns       +0.064, +0.071 ns
Flat setup on clk, slow                +0.519 ns               +0.772 ns
Flat hold on clk, fast                 +0.072 ns               +0.072 ns
Flat clk insertion, skew, slow         2.089 to 2.377, 0.288   2.086 to 2.357, 0.271
Flat clk insertion, skew, typical      up to 1.497, 0.181      up to 1.470, 0.157
Flat clk insertion, skew, fast         up to 0.998, 0.128      up to 0.976, 0.107
Cells, top                             13,460                  13,415
Utilization, routed                    52.29%                  52.28%
Power, top, rounds                     70.96 mW                70.85 mW
IR drop, top, VDD_AO and VSS           0.061%, 0.168%          0.060%, 0.166%
Testbench, eight runs                  102 and 113 s           83 to 110 s
Mutants, partition (all, control)      29/30, 17/20            29/30, 18/20
Mutants, top (all, control)            26/30, 20/20            27/30 and 26/30, 20/20
Checks passed, partition and top       28, 30                  29, 31
=====================================  ======================  ======================

The mutants check draws its sample afresh in each run: the top's release run
kept four survivors (a delay-line load stuck at 1, and r09's cases 6, 7 and
9 again), the run of ``make signoff`` three. The partition's survivors are
its cs_rdata without a reset and two equivalent control mutants, as in r09.
The README's table now gives the release's figures.

The dump window, run apart on the same layouts with ``-D window=dump --only
power,ir``, gave the partition 48.35 mW and 0.439% (VDD_SW), 0.416% (VSS),
as in r10. The top's run of power and ir alone counted only its own cells,
9.46 mW, with 0.062% on VDD_AO and 0.075% on VSS.

6 Views and own checks
======================

``make views`` wrote every view into ``build/views/`` from the release's
final databases, and ``make check-views`` passed: the abstract and the
three timing models load, their supply pins match the power intent (VDD_AO,
VDD_SW, VSS), all 158 signal pins match the netlist, the 16 taps lie on the
source points, every cell's supply pins are connected at both levels, the
constraints of the three modes match the committed budgets, and the timing
models agree with flat timing within 18, 15 and 12 ps (slow, typical, fast)
against a tolerance of 30 ps. Each failing case failed, the views with
VDD_SW left out among them. The own checks passed: scan shift (10 chains),
the reset check (8 resets), the power cycle (14 checks), flat timing (36
rows), the flat clock tree at three corners with its failing case, and the
strict antenna deck (0 markers).

The kit's extra DRC rules, which sign-off leaves out of a release of over
10,000 cells, passed on the r10 partition, whose layout the release repeats,
and on the r10 top. A run on the release top in the working build was
stopped after 95 minutes: the working build's partition report had judged
the r10 partition GDS, whose time stamps differ from the rebuilt one, so
the top did not take the partition as signed off and checked inside it.
A whole run of the top there showed the same (levels, LVS and DRC failed,
the DRC markers being 6,144 off-grid Metal1 pin shapes, all inside the
kit's single-port SRAMs of the partition, 1,024 in each of its two code
stores and 512 in each of its eight delay lines, which sign-off treats as
black boxes in every signed-off run). The extra rules then ran in the release's own build, where the partition's
report matches its GDS, and passed (``signoff run
signoff/velour_corr.extra_rules.toml --only drc``, 862 rules, no marker,
1,144 s)::

   PASS  drc          3 of 3 items passed, 1144 s
           note: black boxes, not checked inside: corr_sw (passed in build/signoff/corr_sw/report.json)

``runs/signoff.csv`` holds the figures of a whole ``--record`` run of the
top in the release's build after the release runs (SIGNOFF PASS, 30 checks,
16 min 36 s). The partition's recorded figures are unchanged.

7 Not run or open
=================

* The testbench takes 83 to 110 s against 40 s (r10, section 7).
* The hand-off views were read back by the project's checks only. The
  abstract has not been used in a chip-level placement or route, and the
  joined netlist with supply connections has not been compared with the
  whole GDS (each level's netlist was, by sign-off's LVS).
* OpenROAD's UPF reader refuses the power intent's UPF 2.1 commands, so it
  was read by the project's own reader, which checks names, states and
  clamps but not the supply expressions.

