======================================
r09 RTL freeze and whole sign-off runs
======================================

The first whole sign-off runs (r08) left the partition's delay-line register
comparison, two top crossings, the top's VSS drop, the record and the levels
open, and the final-netlist power cycle, the flat timing of the routed
levels and the ECO stage unbuilt. This run closed them, declared RTL freeze
and ran sign-off whole on both levels with ``--record``, from commits
3dce724 to 820d498 (``make final``, 4 threads, then the project's own
checks, then ``signoff run ... --record`` on the partition and the top).

1 Causes and fixes
==================

**Delay-line registers.** The sign-off RTL reader turns a single-bit
unpacked array (``logic out_load [CHANNELS]``) into a packed vector with the
elements in reverse order, so its register ``out_load[5]`` held element 2,
and every output word seemed loaded by the wrong channel's enable. The
delay line's single-bit controls and output words are now packed vectors.
The rtl check then proved all registers.

**Reset into clock-gate enables.** The register file and the steering banks
opened their clock gates while their reset was asserted, so that a
two-state simulation starting in reset loaded the reset values. The
crossing check rejects a reset that reaches anything but a flip-flop (1,257
gate enables). The gates no longer take the reset, and every testbench run
now asserts the resets at 1 ns through test mode, before the first clock
edge, so that every synchronized reset falls in two-state simulation too.

**Raw reset behind the synchronizer.** Synthesis had merged the synchronizer's
test-mode bypass with the AND of two synchronized resets into one cell with
a redundant term from the raw ``presetn``. The bypass is now a kit
multiplexer cell. A first attempt also joined the raw resets ahead of one
synchronizer per domain. It passed the crossing check but failed the
resets run in the sign-off bench: after a two-cycle ``presetn`` the register
file and the POWER register came out of reset one pclk apart, and the
POWER.ON write fell into the gap. That attempt was reverted.

**aon mode.** With the clamp enables held by case analysis, every boundary
register had a constant input and looked like the first stage of a reset
synchronizer. Paths through the clamps' data pins are now false in aon, and
the enables stay timed. The partition's reset pins, which take ``rst_n`` and
``sample_rst_n`` raw behind the sequencer's release, have an entry of their
own.

**Dump data across the clamps.** The power-cycle check found 237 always-on
flops unknown after each power-up: the partition's dump registers have no
reset, and the boundary registers took them every cycle. Dump data now
crosses only with its valid. The same check found a hold buffer that the
top's repair had put between a partition output and its clamp, on VDD_AO
with a floating input while VDD_SW is off. The clamp inputs are now kept
out of every repair.

**Top ground.** The grid generator ended the partition's ground straps 45 um
inside its east edge and trimmed the bridges drawn before it, so the
always-on fifth reached the VSS taps only over the ring. The joins are now
drawn after the grid.

**Extraction.** The platform's wire estimates had left about 2 milliohm a
via in the database, which the flow's extraction then used. With the
technology LEF's cut resistances the flow found the two slew misses that
sign-off had reported, and the top's fast hold came out at -0.032 ns where
the router's estimate had been +0.029.

**ECO stage.** Between detailed route and finish, both corners are
extracted and every endpoint under 0.03 ns of hold, and every slew, load
and fanout miss, is repaired and rerouted. With nothing to fix the routed
database passes unchanged. The rerouted nets routed clean.

=============  ======================  ===========================  ==============
Level          Found after routing     Cells added, resized         Nets rerouted
=============  ======================  ===========================  ==============
corr_sw        2 slew misses           9 added, 8 resized           32
velour_corr    3 hold endpoints        159 added, 37 resized        359
=============  ======================  ===========================  ==============

2 Layout
========

The flow's own figures by stage are given below (setup / hold WNS in ns).

===========================  ===============  ===============  ===============  ===============
Stage                        corr_sw slow     corr_sw fast     top slow         top fast
===========================  ===============  ===============  ===============  ===============
clock tree, after repair     +1.029 / +0.121  +4.256 / +0.100  +1.277 / +0.247  +2.954 / +0.102
global route, after repair   +0.993 / +0.091  +4.348 / -0.034  +1.401 / +0.151  +3.016 / +0.029
routed, extracted (ECO in)   +1.080 / +0.107  +4.418 / +0.034  +1.410 / +0.040  +3.013 / -0.032
final, after the ECO         +1.104 / +0.107  +4.418 / +0.034  +1.410 / +0.231  +3.013 / +0.085
===========================  ===============  ===============  ===============  ===============

The routed partition holds 47,730 cells (905,542 um2 of standard cells), the
top 13,227 (297,329 um2). Hold and repair cells, the SRAM input padding of
R12 among them, were added in three places: in the partition 540 at the
clock tree (6,744 um2), 479 at global route (3,756 um2) and 9 in the ECO; at
the top 50 (581 um2), 84 (637 um2) and 159. Both routed with 0 router and 0 antenna
violations. The pictures ``corr_sw_routed.png`` and ``velour_corr_routed.png``
beside this record show the final levels.

3 Own checks
============

The project's own checks on the final netlists gave the results below.

=======================  =====================================================  ======
Check                    Result                                                 State
=======================  =====================================================  ======
Scan shift               10 of 10 chains, length and order, final netlists      pass
Four-state reset         no control output unknown after any reset              pass
Power cycle              PASS all 14 checks in 2,266 us of simulation (135 s):  pass
                         8,500 flops and 3,584 SRAM words unknown at each
                         power-up, 247 clamps holding, R3, R7 and R8
Flat timing              func, aon and shift at slow, typical and fast: no      pass
                         negative slack, worst clk hold +0.034 ns (fast)
Flat clock tree          insertion 2.121 to 2.750 ns, skew 0.630 ns             missed
Failing cases            floorplan, scan shift, reset, flat timing and power    pass
                         cycle each fail on their bad input
=======================  =====================================================  ======

The flat skew misses the 0.6 ns limit by 30 ps. The top's registers (2.650
to 2.750 ns) are balanced to the partition's latest sinks, which its timing
view gives, and the partition's SRAM clocks (2.121 to 2.321 ns) come early
for their hold. Before the extraction fix the same report read 0.477 ns.

4 Partition sign-off
====================

The first whole run after these fixes (``--record``, 45 minutes) passed 28
checks and failed only the record check, whose pending row the run had made
stale. With the row taken off, the second whole run ended as below.

::

   SIGNOFF PASS corr_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its main figures are listed below, with the dump window's from a run of
power and ir alone (``-D window=dump``).

===========================  ==================================================
Figure                       Value
===========================  ==================================================
Setup slack                  +1.022 ns (func, slow), +4.445 ns (func, fast)
Hold slack                   +0.008 ns (func, fast), +0.133 ns (func, slow)
Clock latency, skew          1.850 ns, 0.361 ns (registers)
Clock-pin slew (typical)     57.7 ps
Power, rounds window         59.18 mW (13.93 mW in the clock tree)
Power, dump window           43.79 mW
Static IR drop, rounds       0.479% on VDD_SW (5.75 mV), 0.458% on VSS
Static IR drop, dump         0.397% on VDD_SW, 0.380% on VSS
Coverage                     100% of lines, 99.57% of branches (467 of 469)
Mutants                      27 of 30 caught (90%), control 18 of 20 (90%)
LVS                          174,986 instances, 48,335 nets, 346 ports compared
Placed cells, utilization    47,730, 54.1% of the partition's core
===========================  ==================================================

LVS compares the layout's nets with the netlist's one by one. A short
between VDD_SW and VSS would have shown as one net fewer, with both pin
lists merged on one net, and a split rail as one net more with an
auto-named fragment; the comparison found neither. The two branches left
uncovered are the LOST_SAMPLES counter saturating at 65,535, which needs
65,536 lost samples, and the sample FIFO full while enabled, which only a
sample clock faster than the specified one reaches.

5 Top sign-off
==============

The top's first whole run after the partition's (``--record``, with the
configuration of 460b235 less its closed rows) passed 27 checks. DRC, LVS
and levels failed only on their pending rows: once the partition's own run
said PASS on the same GDS, the top no longer checked the partition's inside,
so the 6,144 off-grid Metal1 pin markers, which lay in the kit's SRAM cells
within the partition, were gone. With those rows taken off, the second
whole run ended as below.

::

   SIGNOFF PASS velour_corr: 31 passed; not applicable: frozen, rebuilt, faults

Its main figures are listed below. The partition counts in the top's power
with its own run's 59.18 mW in both windows.

===========================  ==================================================
Figure                       Value
===========================  ==================================================
Setup slack                  +1.389 ns (func and aon, slow)
Hold slack                   +0.067 ns (func and aon, fast), into an
                             incoherent buffer's data input
Clock latency, skew          2.624 ns, 0.102 ns (top registers)
Clock-pin slew (typical)     53.9 ps
Power                        68.05 mW (rounds window), 68.65 mW (dump window)
Static IR drop, rounds       0.130% VDD_SW, 0.057% VDD_AO, 0.185% VSS
Static IR drop, dump         0.130% VDD_SW, 0.058% VDD_AO, 0.188% VSS
Crossings                    17 of 17 items
Mutants                      27 of 30 caught (90%), control 20 of 20
LVS                          63,437 instances, 13,269 nets, 161 ports compared
Levels                       the partition's run says PASS on this GDS
===========================  ==================================================

6 Mutant survivors
==================

The mutants check passed at both levels and left the survivors below. Each
was rebuilt by hand and run in the simulator against the bench of 460b235.
Two got new tests after these runs: steering code rates with bit 16 clear,
and a 1 ns test_mode pulse at the end of the apb run with every reset
released, which must leave the partition's registers as they were. A third
test, a checker bound into corr_sw that required every partition output at
its reset value when test_mode falls at 2 ns, caught case 2, but sign-off's
design check forbids a bench that reaches inside the design (it failed in
CI), so it was taken out again.

===  ========================================================  ===================================
No.  Mutant                                                    Result with the new tests
===  ========================================================  ===================================
1    replica_gen channel 5 code rate bit 16 stuck at 1          caught by the steering run
2    partition cs_rdata without its reset                       not caught
3    partition core reset bypass input stuck at 0               caught by the apb run
4    coherent_store dump condition inverted for out_high        equivalent
5    code_store read tag condition stuck at 1 for cs_rdata      equivalent
6    isolation cfg_req without its reset                        equivalent
7    top core monitor bypass input stuck at 0                   not caught
8    delay-line out_load stuck at 1                             equivalent
9    incoherent buffer 0 read enable stuck at 1                 equivalent
===  ========================================================  ===================================

Case 4 loads out_high one cycle late with the same value, because a dump is
never issued two cycles running. Case 5 loads a row word on writes, which
the bridge never copies, since the next read's acknowledge comes first.
Case 6 differs only until the first clk edge of a reset, after which both
hold 0 behind the engaged clamps. Case 8 holds the last read word, which is
the same word, and case 9 updates the read register on writes that no
reader takes. Case 2 differs only until the first code-store read, and
cs_rdata reaches the ports only behind its acknowledge, so no test from the
ports sees it. Case 7 differs only while test_mode is high with the partition
reset released, and a test of it would need test_mode high across a pclk
edge during a power-up, which opens every clock gate and lies outside any
specified behaviour. Cases 2 and 7 stay listed survivors.

The lock, design, bench, coverage, gate simulation and mutants checks were
run again on the final bench at both levels (``--only``, out folders
corr_sw_tb3 and velour_corr_tb3). The mutants check draws and proves its
sample afresh each time, so its figures move between runs. The results are
given below.

===========  ====================  =============================  ==========================
Level        Bench, gate sim       Coverage                       Mutants (all, control)
===========  ====================  =============================  ==========================
corr_sw      pass, 16 of 16        100% lines, 99.57% branches    29 of 30, 17 of 20
velour_corr  pass, 16 of 16        99.18% lines, 98.75% branches  26 of 30, 20 of 20
===========  ====================  =============================  ==========================

The partition's third control survivor in that run inverts the load
condition of the dump stage's lag and flag registers. It is equivalent too:
the stage takes the I and the Q square of one lag on two cycles with the
same tag, so the mutant loads the same tag a cycle early. The top's four
survivors are cases 6 to 9.

7 Not run
=========

The kit's extra DRC rules were not run at either level ([decks] extra_rules
= false, as a release of over 10,000 cells does). After the testbench
commits only the six checks of section 6 were run again; the whole runs
were not repeated, since no other input of theirs changed.
