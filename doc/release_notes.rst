=========================
Velour-CORR Release Notes
=========================

A release of Velour-CORR is a commit from which a clean checkout with an
empty build folder passes ``make signoff`` and then the release runs of the
sign-off command (``signoff run ... --release``) on both levels. A release
is signed off only where every configuration ends SIGNOFF PASS. Each later
release ships as patches in ``eco/`` over the sources of the release before
it, so the RTL, testbench, model and patches of every earlier release stay
as they are. ``make signoff`` rebuilds and signs off the current products,
releases 2.3 and 3.3. Releases 1.0 to 2.0 and 3.0, with the ECO scripts of
releases 1.1 and 1.2, stay in the tree outside the build and CI, and ``make
signoff`` at commit 77e8734 rebuilds and signs them off (run r16), as
``make signoff`` at commit 633c8cc does releases 2.1 and 3.1 (run r17) and
at commit eb808dd releases 2.2 and 3.2 (run r19). The
recorded figures of the releases are kept in ``runs/signoff.csv``.

The releases are listed below.

=======  ====  ============================================  ===========  ========  ===============
Release  LAGS  Change                                        Commit       Run       Build folder
=======  ====  ============================================  ===========  ========  ===============
1.0      48    First release                                 68289e4      r11       ``build/``
1.1      48    ECO of release 1.0's layouts, spare cells     28549bc      r12       ``build/eco/``
1.2      48    Metal-only fix of the start from spare cells  a8a3c14      r13       ``build/eco2/``
2.0      48    Clock gating, both levels implemented anew    5c89164      r14, r15  ``build/lp/``
3.0      64    64-lag derivative of release 2.0              77e8734      r16       ``build/l64/``
2.1      48    Reset, power-down and register mends          633c8cc      r17       ``build/lp/``
3.1      64    The same mends at 64 lags                     633c8cc      r17       ``build/l64/``
2.2      48    Reset handshake and crossing mends            eb808dd      r18, r19  ``build/lp/``
3.2      64    The same mends at 64 lags                     eb808dd      r18, r19  ``build/l64/``
2.3      48    Top's TopMetal2 ground straps 5 um apart      a3ef535      r20       ``build/lp/``
3.3      64    The same at 64 lags                           a3ef535      r20       ``build/l64/``
=======  ====  ============================================  ===========  ========  ===============

1 Release 1.0
=============

1.1 Design
----------

Release 1.0 is the first release. RTL freeze is declared at run r09, with
the RTL of commit 3dce724. A later RTL change needs a reason from a report,
a review finding or a failing test, recorded with it.

The outline is derived in the Velour-CORR Specification, section 10.1, at
52% utilization of the r09 areas. The core is 2,940.96 x 1,470.42 um
(4,324,446 um2) in a die of 2,944.80 x 1,477.98 um (4,352,355 um2), and
releases 1.1 to 2.0 keep it.

The whole routed block, drawn from its merged GDS by ``make image-block``,
is ``runs/velour_corr_block.png`` (run r11). The partition ``corr_sw`` (cyan
outline) fills the west four fifths with its twelve SRAM strips (blue) and
the lanes' cells, and the always-on top holds the east fifth with its two
incoherent buffers. TopMetal1 straps run north to south, and TopMetal2
straps east to west.

1.2 Sign-off
------------

Release 1.0 is commit 68289e4, recorded in run r11. From a clean checkout
of it, ``make signoff`` rebuilt both levels to GDS, ran the project's own
checks, built and read back the hand-off views and ended SIGNOFF PASS on
the partition (29 checks) and on the top (31 checks, the partition's level
included). The release runs then ended SIGNOFF PASS at both levels. Run r11
also records the first candidate, which failed at the top, and the fix.

1.3 Build
---------

``make signoff`` rebuilds both levels of release 1.0 to GDS and writes the
sign-off source points. It runs the project's own checks on the final
netlists and GDS (scan shift, reset, power cycle, flat clock tree, flat
timing, strict antennas), builds and checks the hand-off views, and runs
the sign-off command on the partition and then on the top (``corr_sw``,
``velour_corr``). ``SIGNOFF_FLAGS=--record`` records the figures. The other
entry points of release 1.0's flow are listed below. Each own check has a
``-selftest`` target that shows it failing on a bad input.

==========================  ================================================
Target                      Action
==========================  ================================================
``make synth``              Synthesis of both levels
``make place``              Placement of the partition, its views, then the
                            top's placement
``make eco``                The flow's ECO stage on both routed levels
``make final``              Final databases and GDS of both levels
``make check-floorplan``    Floorplan and scan check of the partition
``make flat-timing``        Flat timing across both placed levels
``make flat-timing-final``  Flat timing across both routed levels, every
                            mode and corner
``make power-cycle``        Power cycle of the final netlists
``make clock-tree-flat``    Flat clock tree at each corner
``make antenna-strict``     A stricter copy of the kit's antenna deck on the
                            top's GDS
``make power-sources``      The sign-off source points from the top's grid
``make views``              Hand-off views into ``build/views/``, from the
                            final databases of both levels
``make check-views``        Read-back of the hand-off views
``make image-block``        Picture of the whole block from its merged GDS
==========================  ================================================

The kit's extra DRC rules run from ``signoff/*.extra_rules.toml``, one for
each level of each release, each with ``signoff run ... --only drc`` and its
own ``--out``. Sign-off's LVS of the merged GDS against the joined netlist
runs from ``signoff/velour_corr_joined_lvs.toml`` after ``make views
joined-spice``, with ``--only lvs`` and its own ``--out``.

1.4 Open items
--------------

Release 1.0 keeps the miss of review row E9, which release 1.1 shares
(section 2.4).

2 Release 1.1
=============

2.1 Changes
-----------

Release 1.1 is an ECO of release 1.0's layouts. A stop requested inside a
dump no longer waits for a batch without limit, so a power-down through
POWER.ON completes with sample_clk stopped (Velour-CORR Specification,
section 6.3). The batch stamp is settled before a batch's last write, and
both levels carry spare cells for later metal-only changes (section 10.5).
The RTL of release 1.0 stays as it is, and the change ships as the patches
in ``eco/``, which ``make eco-final`` takes onto the released databases. The
changes are the following:

* The sequencer's stop takes effect once no round has begun for 1,023
  cycles, so that without batches ``ctl_stopped`` comes at most 1,088 cycles
  after the request
  (Velour-CORR Specification, section 6.3, and Velour-CORR Interface,
  sections 5.6, 11, 12.3 and 12.5). The new cases of the power and stops
  runs fail on release 1.0 and pass on release 1.1.
* The batch buffer steps its stamp at a batch's first write, so the
  gated-clock capture of the stamp no longer depends on the order of
  events. ``make gated-capture`` fails on release 1.0's batch buffer with a
  late clock-gate model.
* The partition's layout takes the patch (415 cells, 375 removed), 157
  repair cells and 2,628 spare cells in 81 groups. The top's takes 900
  spare cells in 27 groups and no logic change. Placement, pins and outline
  of release 1.0 are kept, as sign-off's frozen check shows at both levels.
* The power intent names the clamp enable by a pin that synthesis keeps,
  the hand-off constraints come per mode and corner, sign-off's LVS passes
  the merged GDS against the joined netlist, and the mutants that survived
  release 1.0 have tests or proofs (run r12, section 7).
* Every hand-off view is written anew from the ECO's databases, and the
  chip must take all of them again (Velour-CORR Integration Notes, section
  2.1).

2.2 Sign-off
------------

Release 1.1 is commit 28549bc, recorded in run r12. From a clean checkout
of it with an empty build folder, ``make signoff`` rebuilt release 1.0 and
the ECO, ran the project's own checks and the views of both releases, and
ended SIGNOFF PASS on all four configurations (``corr_sw``,
``velour_corr``, ``corr_sw_eco``, ``velour_corr_eco``). The release runs
then ended SIGNOFF PASS on all four (run r12, section 9). Run r12 also gives
the failing case on release 1.0, the ECO's figures, the spares, the
sign-off results and the findings of a reading of release 1.0.

2.3 Build
---------

``make eco-final`` takes the RTL patches in ``eco/`` onto the released
layouts of both levels without a new implementation. The patched sources
are synthesized as for the release, the cones of the registers whose next
state changed are copied into the partition's final database, and the old
cones are swept. The new cells are then placed and routed with every other
cell locked, spare cells are added, and only what fails timing is repaired.
Both levels' GDS and a report of the changes against the released DEF go to
``build/eco/``.

The checks of the ECO are the following:

* ``make eco-equiv`` proves the ECO partition's final netlist equal to the
  synthesis of the patched sources. ``make eco-equiv-selftest`` shows the
  equivalence failing on the released netlist, and ``make
  eco-cones-selftest`` the patch stopping at a new register.
* ``make check-spares`` holds the spare cells of both ECO layouts to the
  specification, and ``make check-spares-selftest`` shows each item
  failing.
* ``make eco-handoff`` writes the hand-off views into ``build/eco/views/``,
  and ``make check-views`` reads them back when given the same variables.
* Sign-off's LVS of the merged GDS against the joined netlist runs from
  ``signoff/velour_corr_eco_joined_lvs.toml`` after ``make eco-handoff
  eco-joined-spice``.

The routed ECO layouts, with the spare cells in magenta and the patch in
green, are ``runs/corr_sw_eco_routed.png`` and
``runs/velour_corr_eco_routed.png`` (run r12, ``make eco-images``).

2.4 Open items
--------------

Releases 1.0 and 1.1 keep the miss of review row E9. A stop and the next
start's strobe while sample_clk is stopped leave the start without a first
sample. ``make stale-enable`` runs this known miss on both releases and
fails once the miss is gone from either. Release 1.2 closes it.

3 Release 1.2
=============

3.1 Changes
-----------

Release 1.2 is a metal-only change of release 1.1's partition. A start now
waits until the sample side has seen the last stop, so a stop taken while
sample_clk is stopped no longer leaves the next start without a first
sample (Velour-CORR Specification, section 6.5, and review row E9). The
function is built from three of the partition's spare cells, with every
cell, its place and the fill of release 1.1 kept, and seven masks change
(Metal1 to Metal4 and Via1 to Via3). The top's logic does not change, and
it keeps release 1.1's layout. The RTL, testbench and flow scripts of
release 1.0 and the patches of release 1.1 stay as they are. The change
ships as a third patch and its mapping onto the spares in ``eco/``, which
``make metal-final`` takes onto release 1.1's final databases. The changes
are the following:

* A start waits until the enable as the sample side sees it, brought back
  into clk through a two-flop synchronizer, reads low. The stop does not
  wait for it, so release 1.1's bound on the stop and the power-down holds
  with sample_clk stopped. Once sample_clk runs, the start follows within
  two sample periods and 4 cycles of its first edge (Velour-CORR
  Specification, section 6.5, and Velour-CORR Interface, CTRL.RUN and
  section 11).
* The testbench run stale_enable is self-checking with ten cases and is one
  of release 1.2's sign-off runs. It fails on release 1.1 (``make
  stale-enable-on-1.1``, 8 of its 10 cases) and passes on release 1.2.
* The partition's layout takes two spare flops of group x6y3 and the mux of
  group x9y3, and 2,625 of its 2,628 spares stay unused (Velour-CORR
  Specification, section 10.6). No cell is added, removed, moved or
  resized, and 13 nets are routed again. Sign-off's frozen check holds the
  cells, pins, outline and the untouched layers Via4 to TopMetal2 to
  release 1.1.
* The two flops are on scan chain 3, which grows from 1,406 to 1,408 flops.
* The hand-off views are written anew from release 1.2's databases. The
  chip takes the GDS, the netlists, the partition's SPEF, the timing models
  and the slow and fast constraints again. The abstract, the top's SPEF,
  the power intent and the typical-corner constraints are unchanged
  (Velour-CORR Integration Notes, section 2.2).
* Each survivor of r12's mutants was taken up again (``tests/mutants/``).
  None shows at the block's ports, one is proved equivalent in functional
  operation, and the read tag's reason is in the specification's open
  items.

3.2 Sign-off
------------

Release 1.2 is commit a8a3c14, recorded in run r13. From a clean checkout
of it with an empty build folder, ``make signoff`` rebuilt releases 1.0,
1.1 and 1.2, ran the project's own checks and the views of the three
releases, and ended SIGNOFF PASS on all six configurations (``corr_sw``,
``velour_corr``, ``corr_sw_eco``, ``velour_corr_eco``, ``corr_sw_metal``,
``velour_corr_metal``) in 63 min 39 s. The release runs of release 1.2's
configurations then ended SIGNOFF PASS (run r13, section 7). Run r13 also
gives the failing case on release 1.1, the change's figures, the masks, the
spares used, the sign-off results and the surviving mutants.

3.3 Build
---------

``make metal-final`` maps patch 03 of ``eco/`` onto the partition's spare
cells in release 1.1's final database. ``eco/03_enable_seen.tcl`` names the
functions, their anchors and pin ends. The step routes only the touched
nets and writes release 1.2's GDS, views and a top that keeps release 1.1's
layout under ``build/eco2/``. In ``make signoff`` the own checks of release
1.2 add the mask layers and the supply grid against release 1.1. The checks
of the change are the following:

* ``make metal-equiv`` proves the partition's final netlist equal to the
  synthesis of the three patches.
* ``make metal-layers`` lists the masks that change and compares the supply
  grid with release 1.1's.
* ``make check-spares-metal`` holds release 1.2's spare cells to the
  specification, with release 1.1's final DEF as the start and nothing
  excepted, and holds the spares that the metal change lists as used to the
  specification's rules for used spares. Its log gives the kinds held, used
  and left in each group that the change took. The partition's selftest
  also runs on release 1.2's final database, which must exist, and plants a
  fault for each rule of a used spare.
* ``make stale-enable-on-1.1`` shows release 1.2's stale_enable run failing
  on release 1.1.
* ``make metal-handoff`` writes the hand-off views into
  ``build/eco2/views/`` from the final databases of both levels.
* Sign-off's LVS of the merged GDS against the joined netlist runs from
  ``signoff/velour_corr_metal_joined_lvs.toml`` after ``make metal-handoff
  metal-joined-spice``.

``make metal-images`` draws the used spares and the touched nets. The
routed partition with the nets of the metal change in yellow is
``runs/corr_sw_metal_routed.png``, and the synchronizer's spare group is
``runs/corr_sw_metal_zoom.png`` (run r13).

3.4 Open items
--------------

The open items of release 1.2 are the following:

* The testbench takes 67 s for release 1.2's nine runs (run r13) against
  the 40 s that the sign-off bench asks for (open item bench_time).
* Release 1.2's surviving mutants are those of run r13, section 6, and none
  changes a port event (``make mutant-ports``).

4 Release 2.0
=============

4.1 Changes
-----------

Release 2.0 takes a third of the power out of the block with release 1.2's
function, clocks, outline, pins and supply taps. It gates the clocks of the
registers that hold in most cycles, at both levels, and both levels are
implemented anew from synthesis, so every mask changes. Every target of
release 1.2 is still met. The RTL, testbench, model and patches of releases
1.0 to 1.2 stay as they are. Release 2.0's RTL is a fourth patch in
``eco/``, which ``make lp-final`` builds into ``build/lp/`` with the release
1.0 flow and ``flow/lp.tcl``. The changes are the following:

* 131 clock gates through the project's clock-gate wrapper, 112 in the
  partition and 19 at the top, each enabled by exactly the load condition
  of its registers and held open by ``test_mode`` or ``scan_en``. The
  lanes' accumulators keep six low bits on the accumulate clock and gate
  their ten high bits on a carry, a borrow or an exchange (Velour-CORR
  Specification, section 14.4, and Velour-CORR Interface, section 13).
* ``make gating-check`` measures every gate's clock edges in both power
  windows in simulation against the specification's table, and its
  selftest fails a lane shadow gate held open.
* Sign-off's power check is broken down by group and unit for releases 1.2
  and 2.0 (``make lp-power-breakdown``, runs r14 and r15).
* Pins and taps are placed from release 1.2's abstracts, and ``make
  lp-abstract-check`` finds both new abstracts equal to release 1.2's in
  outline, pins and taps. The enable's synchronizer of release 1.2 now
  stands beside its source.
* Spare cells are placed with the new layout (82 groups in the partition,
  25 at the top), and the ECO stage repairs again on the extracted wires of
  its own route.
* The port-event comparison of surviving mutants is a project check
  (``make mutant-ports``, ``make lp-mutant-ports``). Every survivor of
  release 2.0's draw is killed by the gating check, proved equivalent in
  functional operation, or listed with its reason (``tests/mutants/``).
* Every hand-off view but the power intent and the tap report is new
  (Velour-CORR Integration Notes, section 2.3).

Release 1.2's figures, against which the goals and changes of release 2.0
are measured, are listed below. The goals are derived in the Velour-CORR
Specification, section 14.

=============================================  ====================  ======
Figure of release 1.2                          Value                 Run
=============================================  ====================  ======
Partition, rounds and dump windows             61.98 and 48.44 mW    r13
Top's own cells, rounds and dump windows       8.93 and 9.07 mW      r15
Top with its SRAMs, rounds and dump windows    8.98 and 9.46 mW      r15
Function cells in the core                     52.32%                r13
Wire to the enable's synchronizer              698 um                r15
=============================================  ====================  ======

4.2 Sign-off
------------

Release 2.0 is commit 5c89164, recorded in run r15. From a clean checkout
of it with an empty build folder, ``make signoff`` rebuilt releases 1.0,
1.1, 1.2 and 2.0, ran the project's own checks and the views of each, and
all eight configurations ended SIGNOFF PASS. The release runs of
``corr_sw_lp`` and ``velour_corr_lp`` then ended SIGNOFF PASS (run r15,
section 9).

``make signoff`` itself exited 2 there, because release 2.0's abstract
comparison ran before release 1.2's hand-off abstract was written. The
comparison and the steps after it then passed in the same build. Commit
3ce639d runs the comparison after the parallel checks.

4.3 Build
---------

``make signoff`` also builds release 2.0 (``make lp-final``) and runs its
own checks, its views, the gating check and the settlement of its surviving
mutants (``make lp-checks``). It then runs the sign-off command on
``corr_sw_lp`` and ``velour_corr_lp``, the dump-window runs of releases 1.2
and 2.0, and the power breakdown of both releases (``make
lp-power-breakdown``, into ``build/power/``). ``corr_sw_lp_dump.toml`` and
``velour_corr_lp_dump.toml`` hold release 2.0's dump-window goals. ``make
lp-run TARGET=...`` runs any stage or check of the flow on release 2.0.

``make lp-images`` draws both levels with their clock gates in magenta and
their spare cells in green, as ``runs/corr_sw_lp_gates.png`` and
``runs/velour_corr_lp_gates.png`` (run r15).

4.4 Open items
--------------

Release 2.0 is a current product, and its open items are kept in the open
list of the README.

5 Release 3.0
=============

5.1 Changes
-----------

Release 3.0 is the 64-lag derivative of release 2.0, the plan's lag count,
on an outline of its own at 52% and 2:1. Its function, clocks, modes, port
budgets, supplies, tap counts and pin sides are release 2.0's, and the
chip needs a new floorplan for it. Release 2.0 stays the 48-lag product and
is rebuilt exactly. The changes are the following:

* A fifth patch, ``eco/05_lags_64.patch``, sets LAGS = 64 in the shared
  package. No other RTL change was made. The testbench and the model run
  at 64 lags as they stand, and all nine runs pass at both lag counts. The
  stop bound is the same at both (Velour-CORR Specification, section 15.6).
* The outline is derived by the rule of the specification's section 10.1
  from the derivative's own first synthesis (section 15.3): a die of
  3,065.76 x 1,538.46 um (4,716,549 um²) against release 2.0's 4,352,355
  um². ``flow/l64.tcl`` gives each level's expected cell area, and the
  release 1.0 scripts derive every coordinate from it, so one flow builds
  both outlines (``make l64-final``, into ``build/l64/``).
* The figures that software sees at 64 lags are given in the Velour-CORR
  Interface, section 14: ID 0x5643_0140, DELAY_MAX 4,033 and packets of 514
  words.
* The gating check holds release 3.0 to its own table at 64 lags
  (specification, section 15.8, ``make l64-gating-check``).
* The status reset check reads the status counters after every reset and
  before the first start, and kills the ``sts_batches`` survivor of both
  releases in test mode (``make status-reset-check``, ``make
  l64-status-reset-check``).
* The floorplan and placement checks count spare flops apart, and CI runs
  the floorplan check on the derivative's placed partition.
* The plan's reading gave review rows E33 to E39 (Velour-CORR Design
  Review, section 7).

5.2 Sign-off
------------

Release 3.0 is commit 77e8734, recorded in run r16. ``corr_sw_l64`` and
``velour_corr_l64`` ended SIGNOFF PASS in whole runs with ``--record``, and
the dump-window runs passed their power and drop checks. From a clean
checkout of the release commit with an empty build folder, ``make signoff``
rebuilt releases 1.0 to 3.0 in 166 min 37 s, all ten configurations ended
SIGNOFF PASS and it exited 0, and the release runs of ``corr_sw_l64`` and
``velour_corr_l64`` ended SIGNOFF PASS (run r16, section 10).

5.3 Build
---------

``make signoff`` also builds release 3.0 (``make l64-final``), writes its
source points (``make l64-power-sources``), runs its own checks, views,
gating and status reset checks and the settlement of its surviving mutants
(``make l64-checks``), the sign-off command on ``corr_sw_l64`` and
``velour_corr_l64``, their dump-window runs and the power breakdown (``make
l64-power-breakdown``, into ``build/power/breakdown_l64.rst``). ``make
l64-run TARGET=...`` runs any stage or check of the flow on release 3.0, and
``make l64-images`` draws its levels with their clock gates.

5.4 Open items
--------------

Release 3.0 is a current product, and its open items are kept in the open
list of the README.

6 Releases 2.1 and 3.1
======================

6.1 Changes
-----------

Releases 2.1 and 3.1 are releases 2.0 and 3.0 with five faults of the RTL
mended, both levels implemented anew from the patched sources. Their
function, clocks, modes, port budgets, outlines, pins and taps are those of
releases 2.0 and 3.0. The changes are the following:

* ``eco/06_reset_faults.patch`` mends the RTL. The sequencer takes
  ``pwr_sw_ack`` as low only from the third pclk cycle after
  ``pwr_sw_req`` falls (Velour-CORR Specification, section 8.4). A CS_DATA or
  snapshot read cut by ``rst_n`` returns 0 with PSLVERR. STATUS.running
  reads RUN set or not yet idle from the RUN write on. The config port's
  answer check sits in the top, where the clamps are seen. No register that
  keeps its value through one reset is loaded, in the cycle in which the
  other reset is asserted, from logic that the other reset changes between
  edges (specification, sections 7.2 and 7.3).
* ``eco/07_fault_tests.patch`` adds a test of each of the first four faults
  to the testbench's power, resets, apb and stops runs. Each fails on the
  sources of releases 2.0 and 3.0 and passes on releases 2.1 and 3.1.
* ``eco/08_sample_zero.patch`` holds sample 0 to the second rising edge of
  ``sample_clk`` after the enable rises (specification, section 6.1), and
  ``make sample-zero-selftest`` sees the bench fail on copies with sample 0
  one edge late and one edge early.
* ``make reset-sources`` traces the reset pin of the top's registers to
  their reset synchronizers in the final netlist and holds them to the
  structure of section 7.2. It fails on release 2.0's top.
* The hand-off constraints count from the register that the block's budgets
  name, and flat timing reads the wires before the constraints.

6.2 Sign-off
------------

``corr_sw_lp``, ``velour_corr_lp``, ``corr_sw_l64`` and ``velour_corr_l64``
ended SIGNOFF PASS in whole runs with ``--record`` in the working build, and
the dump-window runs and the kit's extra rules on both new tops passed (run
r17). Run r17, section 8, gives the run of ``make signoff`` from a clean
checkout. The release runs (``--release``) were not made.

6.3 Build
---------

``make signoff`` builds both releases (``make lp-final`` and ``make
l64-final``), writes their source points, runs their own checks, views and
settlements of surviving mutants (``make lp-checks`` and ``make
l64-checks``), the sign-off command on the four configurations, their
dump-window runs, both power breakdowns and the abstract comparison (``make
lp-abstract-check``), which holds release 2.1's abstracts to the released
shapes in ``flow/abstracts``.

6.4 Open items
--------------

Three faults of releases 2.1 and 3.1 are mended in releases 2.2 and 3.2
(Velour-CORR Design Review, section 9). Their other open items stand in the
README's open list.

7 Releases 2.2 and 3.2
======================

7.1 Changes
-----------

Releases 2.2 and 3.2 are releases 2.1 and 3.1 with three faults of the RTL
mended. The partitions' netlists are unchanged, so their layouts are those
of releases 2.0 and 3.0, and both tops were placed and routed anew. Their
function, clocks, modes, port budgets, outlines, pins and taps are those of
releases 2.1 and 3.1. The changes are the following:

* ``eco/09_reset_overlap.patch`` mends the RTL. presetn no longer withdraws
  the epoch length request, and the run and arm requests that it withdraws
  are released one pclk edge after the register file. The partition's
  seven-cycle steering check ends with a DELAY request that the clamps cut.
  The register file decides and reads on copies registered one cycle
  earlier, the bridges answer one pclk edge after their acknowledge
  synchronizers, which have no reset, their read words have no reset, and
  the sequencer takes presetn on pclk edges (Velour-CORR Specification,
  sections 7.2 and 7.3). CS_DATA accesses take one wait state more and
  snapshot reads one more, and STATUS, CTRL and POWER read one pclk cycle
  older (Velour-CORR Interface, section 5.2).
* ``eco/10_overlap_tests.patch`` adds a test of each of the first two faults
  to the testbench's apb and stops runs. Each fails on the sources of
  releases 2.1 and 3.1 and passes on releases 2.2 and 3.2.
* ``eco/11_snapshot_tests.patch`` holds every snapshot read to at least
  two wait states, the least that its own request needs to cross into clk
  and back, and the resets run reads a snapshot register from the first
  pclk edge after a release of ``rst_n`` that cut a snapshot read.
* ``eco/12_strobe_window_test.patch`` places presetn a second time before a
  strobe in the stops run, where the clamps of releases 2.2 and 3.2 cut the
  partition's DELAY request, so that the partition's seven-cycle check meets
  that case on the current products too.
* ``make reset-sources`` also holds the register file, the bridges, the
  steering and the timebase to the reset crossing rule of section 7.2, on
  the final netlist, and fails on the tops of releases 2.1 and 3.1.
* The final-netlist power-cycle bench holds sample 0 to the second rising
  edge of ``sample_clk`` after the enable, and ``make
  power-cycle-sample-zero-selftest`` sees it fail on copies of the final
  netlists with sample 0 one edge early and one edge late.

7.2 Sign-off
------------

``make signoff`` on a clean checkout of eb808dd with an empty build folder
(run r19, section 4) passed every own check of both releases, and the
sign-off command with ``--record`` ended SIGNOFF PASS on ``corr_sw_lp``,
``corr_sw_l64``, ``velour_corr_lp`` and ``velour_corr_l64``. The make
passed whole, with the dump windows, the power breakdowns and the abstract
comparison. The release runs on that build ended SIGNOFF PASS on all four
configurations. Releases 2.2 and 3.2 are commit eb808dd;
their layouts are those of run r18, whose clean run of 13bf67f failed
``velour_corr_l64`` on mutants (25 of 30) before the test of patch 11.

7.3 Build
---------

``make signoff`` builds, checks and signs off both releases as in section
6.3. Releases 2.1 and 3.1 are rebuilt by ``make signoff`` at commit 633c8cc.
The test patches 11 and 12 change the testbench alone, so both releases'
netlists and layouts are the same with and without them.

7.4 Open items and known issues
-------------------------------

The tops of releases 2.2 and 3.2 break the kit's rule TM2.bR (TopMetal2
space beside a line wider than 5 um over a parallel run of more than
50 um), which the sign-off DRC's form of the rule does not flag. Each
always-on pair of 6 um TopMetal2 straps stands 2 um apart, east of the
partition and along the north and south ring:

* ``velour_corr_lp:drc:rule/TM2.bR``: 25 gaps, the south ring's at (1472.40, 15.78)
* ``velour_corr_l64:drc:rule/TM2.bR``: 26 gaps, the south ring's at (1532.88, 15.78)

The own rule of section 8.1 finds the same gaps on both tops (run r20).
Releases 2.3 and 3.3 mend them (Velour-CORR Design Review, section 10).
Releases 1.0 to 3.1 have the same pairs of straps; their GDS files were not
checked with the rule. The other open items of releases 2.2 and 3.2 are
those of releases 2.3 and 3.3 in the README's open list.

8 Releases 2.3 and 3.3
======================

8.1 Changes
-----------

Releases 2.3 and 3.3 are releases 2.2 and 3.2 with the top's TopMetal2
grid mended. RTL, testbench, constraints and the partitions' layouts are
those of releases 2.2 and 3.2; outlines, pins and taps are unchanged, and
the abstracts equal the released shapes. The changes are the following:

* Each always-on pair's VSS strap on TopMetal2 lies 3 um further north,
  5 um from its VDD_AO strap (Velour-CORR Specification, section 11). The
  VDD_AO straps, which hold the always-on taps, and the partition's VSS and
  VDD_SW straps, which hold the other taps, stay where they were, and the
  ground bridges join the partition's VSS straps to the always-on ones. At
  48 lags the top's cells and signal wires are those of release 2.2; at
  64 lags the hold repair placed one more buffer.
* ``scripts/topmetal2_wide_space.drc`` checks the rule TM2.bR as an own rule
  of the tops' sign-off DRC (``[decks] own``), and ``make
  topmetal2-space-selftest`` sees it flag three small bad layouts and pass
  four clean ones.

8.2 Sign-off
------------

``make signoff`` on a clean checkout of a3ef535 with an empty build folder
(run r20, section 3) passed every own check of both releases, and the
sign-off command with ``--record`` ended SIGNOFF PASS on ``corr_sw_lp``,
``corr_sw_l64``, ``velour_corr_lp`` and ``velour_corr_l64``. The make
passed whole (127 min), with the dump windows, the power breakdowns and the
abstract comparison. The release runs on that build ended SIGNOFF PASS on
all four configurations, and the kit's extra rules passed on both new tops.
Releases 2.3 and 3.3 are commit a3ef535.

8.3 Build
---------

``make signoff`` builds, checks and signs off both releases as in section
6.3. Releases 2.2 and 3.2 are rebuilt by ``make signoff`` at commit eb808dd.

8.4 Open items
--------------

Releases 2.3 and 3.3 are the current products, and their open items are
kept in the open list of the README.
