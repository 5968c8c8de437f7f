===============================================
r13 Release 1.2: metal-only fix of the start
===============================================

Release 1.1 (commit 28549bc, run r12) is signed off on all four
configurations. Its review table kept row E9 open: a stop taken while
sample_clk is stopped leaves the sample side's enable high as the sample
side sees it, so a start whose strobe comes before sample_clk returns marks
no first sample and correlates nothing. Release 1.2 fixes it in metal
alone, from the spare cells that release 1.1 placed, with every cell, its
place and the fill of release 1.1 kept. The released RTL, testbench and
flow scripts of release 1.0 and the patches of release 1.1 stay as they
are, and make rebuilds both earlier releases exactly. The change ships as a
third patch, ``eco/03_enable_seen.patch``, and its mapping onto the spares,
``eco/03_enable_seen.tcl``, which ``make metal-final`` takes onto release
1.1's final databases.

1 The failing case on release 1.1
=================================

The known miss of r12 (``make stale-enable``) became the testbench run
stale_enable, self-checking and under the bench's watchdog, with the cases
at the edges of the change (section 2). ``make stale-enable-on-1.1`` runs
release 1.2's run on release 1.1's patched RTL and fails there, as it
must::

   FAIL stale enable a (sample_clk back after the strobe): BATCHES after a strobe in the wait reads 0x0, 0x6 expected (5 failed checks)
   FAIL stale enable b (sample_clk back before the strobe, at the start's bound): BUSY_CYCLES in the wait before a strobe reads 0x0, 0x40 expected (1 failed checks)
   FAIL stale enable g (sample_clk back inside the start's fetch): BUSY_CYCLES after a strobe in the fetch reads 0x251, 0x0 expected (8 failed checks)
   FAIL stale enable c (RUN cleared and set again in the wait): BATCHES after RUN was cleared and set again reads 0x0, 0x38 expected (10 failed checks)
   FAIL stale enable d (stop at the bound with sample_clk stopped, then a start): BATCHES after a strobe that follows a stop at the bound reads 0x0, 0x17 expected (5 failed checks)
   FAIL stale enable d (power-down through POWER.ON in the wait): STATUS.running fell 83 cycles after the power-down request, 48 at most expected (1 failed checks)
   FAIL stale enable e (sample_rst_n in the wait): BATCHES after sample_rst_n and a strobe without sample_clk reads 0x0, 0x21 expected (2 failed checks)
   FAIL stale enable f (test_mode pulse in the wait): BATCHES after a test_mode pulse and a strobe reads 0x0, 0x21 expected (5 failed checks)
   PASS stale enable e (rst_n in the wait): the partition powered down, start after power-up at strobe 28, epoch 0 matches the model
   PASS stale enable e (presetn in the wait): the partition powered down 111 cycles after presetn with sample_clk stopped
   BENCH FAIL

Case a is the miss of r12. The others fail on release 1.1 because it starts
at once, so the counters are cleared and the wrong strobe starts the
correlation. Only rst_n and presetn, which power the partition down on both
releases, pass there. On release 1.2 every case passes in sign-off's bench
(section 5.1).

2 The change
============

The specification (new section 6.5, and sections 6.1, 7.2, 7.5 and 10.6)
and the Velour-CORR Interface (CTRL.RUN and section 11) were changed before
any RTL. A start waits until the enable as the sample side sees it, brought
back into clk through a two-flop synchronizer, reads low. The stop does not
wait for it, so release 1.1's bound on the stop and the power-down holds
with sample_clk stopped. The wait has no bound in clk cycles while
sample_clk is stopped. Once sample_clk runs the start follows within two
sample periods and 4 cycles of its first rising edge, and at the sample
rate the sample side answers within the stop's 64-cycle drain, so an
ordinary start is not delayed. The Velour-CORR Design Review, section 5,
reviews the change against the stop bound, dumps and incoherent sums, the
power sequence, resets on both clocks, clamps, scan and crossings as rows
E11 to E19, each with its failing case and the run that covers it, and row
E9 is closed.

The patch adds the output ``sample_enabled`` to the sample FIFO (the
project's ``sync_2ff`` wrapper on ``enable_sync``, reset by the core reset)
and one term to the sequencer's ``start``. Counted by kind before the patch
was written, the function needs two scan flops with a reset and one
two-input gate with an inverted control (a mux2 with a tied data input),
kinds that every full spare group holds. The crossing is listed for
sign-off's crossings check in ``signoff/corr_sw_metal.toml``. The
testbench part of the patch makes stale_enable self-checking with ten
cases, and release 1.2's design description adds it to the sign-off runs.

3 Metal-only change
===================

``make metal-final`` starts from release 1.1's final partition database as
make rebuilds it. The stage ``flow/eco_metal.tcl`` maps each function of
``eco/03_enable_seen.tcl`` onto the free spare of its kind nearest to the
cells that anchor it, clears the spare's dont_touch mark, cuts the inputs
it needs from their ties, joins them and its output to the function's nets,
and routes only the touched nets. It adds, removes, moves or resizes no
cell and no filler. The touched nets take guides on Metal2 to Metal4 and
are routed first, and the free Metal5 space over them is blocked for the
route, because the router otherwise took short Metal5 hops beside the
spare group. Blocking Metal4 as well was tried: the neighbours' wires then
moved onto Metal4 and Metal5, and nine masks changed, so Metal4 stays open.
The stage gave the same DEF at 6 and at 8 threads, and the build keeps 8.

The spares used are listed below.

=======================================  =====================  =====  =========
Function                                 Spare                  Group  Distance
=======================================  =====================  =====  =========
u_sample_fifo.u_enable_seen_sync.stage_1 spare_x6y3_sdfrbpq_2   x6y3   12.4 um
u_sample_fifo.u_enable_seen_sync.q       spare_x6y3_sdfrbpq_1   x6y3   19.9 um
u_sequencer.start_idle                   spare_x9y3_mux2_0      x9y3   95.3 um
=======================================  =====================  =====  =========

The flops take the clock leaf ``clknet_leaf_606_clk`` and the scan enable of
their chain neighbour ``cfg_rdata_in[10]``, and the core reset net
``net12026``, which had 6 loads (8 after the change, the fanout limit). A
first mapping took a reset net with 7 loads and left it at 9, over the
limit, which the stage's electrical check showed. The mux forces the
state[1:0] input of the start gate ``_30351_`` low while the enable is seen
high. ``make check-spares-metal`` gives the kinds held, used and left in the
two groups that the change took::

   kind          x6y3              x9y3              corr_sw
                 held used left    held used left    held used left
   sdfrbpq_1        6    2    4       6    0    6     432    2  430
   mux2_1           1    0    1       1    1    0      81    1   80
   all             35    2   33      35    1   34    2628    3 2625

Every other group is unused, and the top's 900 spares are all unused. The
figures of the change against release 1.1's final DEF, from sign-off's
frozen check, are listed below.

==================  =========  ==========================================
Figure              Partition  Note
==================  =========  ==========================================
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       13         12 touched nets, and the scan enable net
                               ``net2372`` moved aside on Metal2 and Metal3
Fill                kept       116,929 fill cells in their places
Router violations   0
Antenna violations  0
==================  =========  ==========================================

The twelve touched nets are the three new ones, the enable's source, the
start gate's input, the clock leaf, the reset, the scan enable, the chain
link ``cfg_rdata_in[10]`` and three tie nets that lost loads. The masks that
change, from ``scripts/gds_layers.py`` on the two GDS files (``make
metal-layers``), are listed below. Vias count with their layer.

==========  =========  ==================  ==========  ============
Layer       GDS        Polygons, 1.1, 1.2  Added um2   Removed um2
==========  =========  ==================  ==========  ============
Metal1      8/0        970,626, 970,632    2.738       1.888
Via1        19/0       455,112, 455,120    0.541       0.253
Metal2      10/0       268,133, 268,141    20.889      26.913
Via2        29/0       404,525, 404,532    1.697       1.444
Metal3      30/0       184,912, 184,956    321.305     31.939
Via3        49/0       505,322, 505,401    2.924       0.072
Metal4      50/0       82,053, 82,092      53.502      1.848
==========  =========  ==================  ==========  ============

Seven masks change: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.
Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer
keep their masks, no cell below the top cell changed and no placement
differs. The supply grid keeps every shape: the special nets of both DEFs
equal release 1.1's (``PASS grid: the special nets of corr_sw equal release
1.1's, 75316 lines``), which covers the follow-pin rails on Metal1 too.

The top's logic does not change. Its synthesis of the three patches equals
release 1.1's byte for byte, and it keeps release 1.1's database, DEF,
netlist and extraction (``build/eco2/velour_corr/final/kept.txt``). Its GDS
takes the partition's new one, and its own shapes are unchanged layer by
layer, so only the partition cell differs in the merged GDS.

``corr_sw_metal_routed.png`` shows the routed partition with its spares in
magenta and the touched nets in yellow, and ``corr_sw_metal_zoom.png`` the
synchronizer's group x6y3, where the two used flops are the lighter
magenta, both highlights falling on them (``make metal-images``).

4 Scan chains
=============

The two flops join chain 3 (clk, VDD_SW) by metal after
``cfg_rdata_in[10]``: its Q feeds the first stage's scan input, the second
stage's Q feeds the next flop's, and both take the chain's scan enable.
``scripts/metal_chains.py`` inserts them into the chain lists from the final
netlist. The scan shift check on the final netlists passed all 7 chains of
the partition and all 10 of the block::

   PASS chain 3: 1408 flops, 2864 bits out after exactly 1408 edges, order checked at 16 cycles
   PASS all 10 chains

Chain 3 holds 1,408 flops (1,406 before), and the block 11,675. The
synchronizer stages are on the chains like every other synchronizer of the
design, in the middle of chain 3, not at its end.

5 Sign-off of release 1.2
=========================

Whole runs of both new configurations, every mode and corner, with
``--record`` (the partition with ``-j 4``, the top with ``-j 6``)::

   SIGNOFF PASS corr_sw_metal: 29 passed; not applicable: rebuilt, levels, goals, faults, record

The top's first whole run failed one check::

   ERROR frozen       0 of 1 items passed, 52 s
           error run: frozen.start is the final layout itself

The top keeps release 1.1's layout, so a frozen table would compare it with
itself, and sign-off refuses that. The top's configuration has no frozen
table, and the build holds its DEF, netlist, extraction and synthesis to
release 1.1's instead (section 3). Its other 30 checks passed in that run,
and the release runs of section 7 repeat it whole.

5.1 Proofs and bench
--------------------

========  ==========================================  ======================================
Check     Partition corr_sw_metal                     Top velour_corr_metal
========  ==========================================  ======================================
frozen    ports, placement, base layers, pins, pin    no table (section 5)
          order and outline of release 1.1's final
          DEF, and its wires on Via4, Metal5,
          TopVia1, TopMetal1, TopVia2 and
          TopMetal2: 12 of 12 items
equiv     final netlist against the synthesis of the  6 of 6 items
          three patches: 6 of 6 items
rtl       7 of 7 items (7 of 28,162 points on         6 of 6 items
          random cycles, as in release 1.1)
crossings 10 of 10 items, the new synchronizer        17 of 17 items
          among them
bench     nine runs, stale_enable among them: 13 of   14 of 14 items
          13 items
========  ==========================================  ======================================

The project's ``make metal-equiv`` proved the partition's final netlist
equivalent to the synthesis of the three patches (exit 0), on a copy in
which the two used flops carry their registers' names (tools/README.rst),
and its selftest finds release 1.1's netlist not equivalent to them. In
sign-off's bench the stale_enable run ended::

   PASS stale enable a (sample_clk back after the strobe): strobe 2 passed in the wait, 6 batches from strobe 3, epoch 0 matches the model
   PASS stale enable d (stop at the bound with sample_clk stopped, then a start): stop 1010 cycles after the request (bound 1088), next start at strobe 16, epoch 0 matches the model
   BENCH PASS

5.2 Worst paths
---------------

Sign-off's slack check, worst path of each kind over every mode and corner.

==================  ================================================  =========  =========
Level, kind         Path (mode, corner)                               1.2        1.1
==================  ================================================  =========  =========
Partition setup     u_batch_buffer.fill_stamp[1] to fill_stamp[31]    +0.789 ns  +0.789 ns
                    (func, slow)
Partition recovery  rst_n to u_delay_line.wen[5]/RESET_B (shift,      +0.137 ns  +0.137 ns
                    slow), the test-mode reset
Partition hold      u_coherent_store.a_men_1 to                       +0.076 ns  +0.076 ns
                    u_store_1.u_mem/A_MEN (func, fast)
Top setup           m_axis_tready to u_incoherent_sum.mem_addr[10]    +0.729 ns  +0.729 ns
                    (func, slow)
Top hold            u_incoherent_sum.mem_men[0] to                    +0.076 ns  +0.076 ns
                    g_buffer[0].u_buffer.u_mem/A_MEN (shift, fast)
==================  ================================================  =========  =========

The change's own paths keep at least +2.09 ns of setup (the second stage to
``u_sequencer.sts_batches[6]``, func, slow) and +0.18 ns of hold (the first
stage to the second, fast) in the metal stage's timing. Flat timing of
both routed levels (``make flat-timing-final`` on release 1.2's layouts)
passed all 36 clock rows of func, aon and shift at slow, typical and fast.

5.3 IR drop and power
---------------------

Static IR drop of each rail in the rounds window of the whole runs and the
dump window, run apart with ``-D window=dump --only power,ir``. The limit
is 0.8% on every rail.

================  ================  ================  =================
Level, rail       Rounds, 1.2       Dump, 1.2         Rounds, dump, 1.1
================  ================  ================  =================
Partition VDD_SW  0.470% (5.64 mV)  0.431% (5.18 mV)  0.470%, 0.431%
Partition VSS     0.443% (5.31 mV)  0.405% (4.85 mV)  0.443%, 0.405%
Top VDD_AO        0.060% (0.72 mV)  0.061% (0.74 mV)  0.060%, 0.061%
Top VDD_SW        0.133% (1.59 mV)  0.133% (1.59 mV)  0.133%, 0.133%
Top VSS           0.166% (1.99 mV)  0.167% (2.01 mV)  0.166%, 0.167%
================  ================  ================  =================

Power in the rounds window is 61.98 mW for the partition (61.97 mW in
release 1.1) and 70.96 mW for the top with the partition's own run (70.94
mW). In the dump window the partition draws 48.44 mW (48.43 mW), and the top
71.44 mW in all (71.43 mW).

5.4 Clocks
----------

Flat clock tree of both routed levels, all sinks of clk, latency derated
(limits 3.0 ns of insertion and 0.6 ns of skew): 2.357 ns and 0.251 ns at
the slow corner, 1.471 ns and 0.145 ns at the typical, 0.976 ns and
0.098 ns at the fast, as in release 1.1 with the two new sinks on
``clknet_leaf_606_clk``. Sign-off's clock check at the partition gives
1.714 ns of mean clk latency, 0.144 ns of skew and 0.072 ns of port skew
(slow), and 63 ps of worst clock slew; at the top 2.179 ns, 0.142 ns and
56 ps.

5.5 Own checks and views
------------------------

On release 1.2's final netlists and GDS (``make metal-own-checks
check-spares-metal metal-equiv-selftest``): scan shift through all 7 chains
of the partition and all 10 of the block (section 4), the power cycle (PASS
all 14 checks, the two used flops among the partition's 8,932 flops, all
unknown at each power-up), the four-state reset check on the RTL with all
three patches (all 8 resets), flat timing and the flat clock tree (above),
strict antennas on the top's GDS (no marker, 1,065 s), and the spare check
at both levels. The spare check holds the three used spares to their use
(dont_touch cleared, each needed input on a function net and the rest on
its tie, outputs driven, both flops on a clock leaf of clk, on a reset net
within the fanout limit, on the scan enable and on chain 3) and the other
3,525 to section 10.5, and finds every start cell of release 1.1 in place
with nothing added; its selftest on release 1.2's database fails each of 20
planted faults, nine of them on the used spares.

``make metal-handoff`` wrote release 1.2's hand-off views into
``build/eco2/views/`` and ``make check-views`` passed: the pins and taps of
the abstract, the timing models and the netlists against the power intent,
the joined netlist against both final DEFs (51,126 and 14,318 instances),
and the timing models and hand-off constraints within 30 ps of flat timing
at each corner. Against release 1.1's views, the abstract, the top's SPEF,
the power intent, the taps and the typical-corner constraints are the same
byte for byte. The GDS, both netlists, the partition's SPEF, the timing
models and the slow and fast constraints (sample_clk insertion 0.993 ns, 1
ps more) changed. In the timing models every arc moved by at most 1.5 ps,
except sample_clk's minimum period, which rose from 5.579 to 5.978 ns at the
slow corner (0.20 and 0.09 ns at typical and fast): ``enable_sync`` now
drives the 600 um wire to the synchronizer too. The period is 81.459 ns.

5.6 Targets of releases 1.0 and 1.1
-----------------------------------

Every target of releases 1.0 and 1.1 is still met; the README's table gives
them with these runs' figures. Cell counts count the spares apart, the used
ones included.

=======================  ==================================  ==================
Figure                   Release 1.2                         Release 1.1
=======================  ==================================  ==================
Partition cells, routed  48,486 and 2,628 spares, 3 of them  48,486 and 2,628
                         used                                spares
Partition cell area      915,920 and 46,605 um2 of spares    the same
Block utilization        52.32% of the core, 53.82% with     the same
                         the spares
Synthesized cells        37,798 and 9,900                    37,723 and 9,900
Coverage, partition      100% of lines, 99.57% of branches   the same
Coverage, top            99.18% and 98.75%                   the same
Mutants, partition       29 of 30, 18 of 20 (control)        the same
Mutants, top             28 of 30, 20 of 20 (control)        the same
Cycles per sample        8.05                                8.05
Routing, DRC             0 router markers, 0 DRC violations  0, 0
=======================  ==================================  ==================

6 Surviving mutants
===================

Each survivor of r12 (section 7.3) was taken up again. Each patch was
applied to the released RTL and to release 1.1's patched RTL, and all eight
runs were repeated with a monitor on every output of the block (APB, stream,
``epoch_strobe``, ``pwr_sw_req`` and ``scan_out``). Every run's outputs
matched the unmutated RTL's event for event (143,446 events), so no
survivor has an effect at the block's ports, and the testbench is
unchanged. The monitor stayed outside the project, because the bench may
not reach inside the design. The proofs were run again with the test
inputs held at their functional values, with ``race: hold``, and with the
modules off the code-store path as black boxes, each within 1,200 s
(``tests/mutants/``, verdicts in ``tools/mutant_proofs.rst``).

========================================  ==============================================
Survivor                                  Result
========================================  ==============================================
Top, isolation cfg_req without a reset    Proved equivalent in functional operation
(r09 case 6)                              (test inputs held at 0, ``race: hold``): exit
                                          0 in about 200 s. It differs only after an
                                          rst_n pulse between two clk edges, which only
                                          test mode lets through, and the sequencer
                                          drops the unrequested answer. The RTL
                                          assertion still fails it in the apb run
                                          (``make mutant-run-isolation_cfg_req_no_reset``)
Partition, code-store read tag stuck at   No port sequence shows it; the reason is in the
1                                         specification, section 13.4, as logic whose
                                          effect the ports do not show. Proofs with the
                                          other modules as boxes: undecided (exit 2,
                                          search share spent at 832 and 839 s)
Partition, cs_rdata without a reset       No test is possible: it differs only between
                                          the core reset and the next clk edge, and the
                                          bridge takes cs_rdata only with its own
                                          acknowledge. Proofs undecided (exit 2, 818 to
                                          881 s); the equivalence tool has no bounded
                                          check from reset
Partition, out_high of the dump           Undecided (exit 2, 841 and 862 s). out_high is
                                          loaded a cycle late with the same value, and
                                          the word is read only with word_valid
Top, delay-line load stuck at 1           Undecided (exit 2, 838 and 875 s); sign-off's
                                          own proof called it equivalent in the r13
                                          draw at the top
Top, incoherent buffer read enable        Not run again: it differs at the memory's
stuck at 1                                A_REN pin from the first cycle, which no input
                                          constraint removes, and a proof needs a model
                                          of the memory
========================================  ==============================================

The undecided proofs found no sequence that parts the designs at a port
and no relation between the registers that the tool can prove; what holds
is a conditional relation. In the whole runs of section 5 sign-off's
mutants check gave the partition 29 of 30 and 18 of 20 (control), with
``cs_rdata`` without a reset, the inverted ``a_dump`` for ``out_high`` and
the read tag surviving, and the top 28 of 30 and 20 of 20, with the
isolation ``cfg_req`` and the buffer's ``A_REN`` surviving. Both levels are
above their bars of 85% and 70%.

7 Release runs
==============

Release 1.2 is commit a8a3c14: the sources of the runs above, with
release 1.2's synthesis made a prerequisite of ``make signoff``. A first
clean build of the commit before it failed corr_sw_metal's gatesim, size
and equivalence checks (``files.synth: there is no file
build/eco2/corr_sw/synth/corr_sw.v``), because the sign-off run had started
while the equivalence check was still synthesizing; it was stopped, the
order fixed, and the build below started anew. From a clean checkout of
a8a3c14 with an empty build folder, ``make signoff`` ran once, and then
the release runs of release 1.2's two configurations, side by side with
their own out folders (4 cores each). CI passed on the commit before the fix
(16 passed, 4 min 9 s) and on the commit of this record (16 passed, 4 min
0 s). The verdicts are listed below, and
``r13_release_checks.txt`` holds the check lines of the two release runs.

=========================================  ============================================  ===========
Run                                        Verdict                                       Wall time
=========================================  ============================================  ===========
make signoff                               all six configurations SIGNOFF PASS (corr_sw  63 min 39 s
                                           29, velour_corr 31, corr_sw_eco 31,
                                           velour_corr_eco 33, corr_sw_metal 30,
                                           velour_corr_metal 31 checks), every own
                                           check and view check passed, every failing
                                           case failed
signoff run corr_sw_metal --release        SIGNOFF PASS, 30 checks, release              26 min 25 s
signoff run velour_corr_metal --release    SIGNOFF PASS, 31 checks, release              17 min 16 s
=========================================  ============================================  ===========

The clean build's partition DEF equals the working build's byte for byte,
so the figures of sections 3 to 5 are those of the release, and every
record check passed within its 2%. The mutants check gave the same counts
as in section 5. The nine testbench runs took 67 s in the partition's
release run and 62 s in the top's. The release runs note that the kit's
extra DRC rules are left out above 10,000 cells; they ran apart on the
working build (configurations ``corr_sw_metal.extra_rules`` and
``velour_corr_metal.extra_rules``, ``--only drc``): the top PASS, 3 of 3
items, in 1,112 s, and the partition PASS, 3 of 3 items, in 4,910 s (one core). Sign-off's LVS of the
merged GDS against the joined netlist (``velour_corr_metal_joined_lvs``,
``--only lvs``) passed 11 of 11 items in 192 s. The pending list of the
release commit holds the testbench time alone::

   SIGNOFF PASS corr_sw_metal: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS velour_corr_metal: 31 passed; not applicable: frozen, rebuilt, faults

``make stale-enable`` still fails on releases 1.0 and 1.1 as their known
miss, and ``make stale-enable-on-1.1`` failed 8 of the 10 cases there, as
it must.
8 What was not run, and what stays open
=======================================

* The testbench takes 67 s for release 1.2's nine runs in the whole run of
  section 5 (50 to 52 s for the eight of releases 1.0 and 1.1 in r12),
  against the 40 s that the sign-off bench asks for. It stays in the
  pending list with its figure.
* Five survivors are neither killed nor proved equivalent (section 6). The
  isolation mutant is proved equivalent only in functional operation.
* A reset of the partition's clk side alone during the start's wait is not
  reachable at the block's ports and is not run (review row E14).
* The top's configuration has no frozen table (section 5); the build holds
  its layout to release 1.1's by comparison instead.
* The abstract has not been used in a chip-level placement or route.
* The partition's inside in the merged GDS is compared with the joined
  netlist in two parts, as in release 1.1.
