# Velour-CORR

Velour-CORR is a partial-interferometric GNSS reflectometry correlator for a
spaceborne altimetry receiver, in IHP SG13G2 at 115 MHz. It correlates 2-bit
I/Q reflected samples at 12.276 Msps against open-loop GPS C/A and Galileo
E1 (BOC(1,1)) replicas of eight satellites, with LAGS = 48 lag lanes, and
streams incoherent power waveforms over AXI4-Stream. The correlator is a
switched partition, `corr_sw` (VDD_SW), inside an always-on top,
`velour_corr` (VDD_AO), which keeps the APB registers, the epoch timebase,
the power sequencer, the isolation clamps, the incoherent buffers and the
stream. Fourteen SRAMs: twelve in the partition, two at the top.

<img src="runs/velour_corr_block.png" width="600" alt="The whole routed block velour_corr with the partition corr_sw inside it">

The whole routed block, drawn from its merged GDS (run r11, release 1.0): the partition
`corr_sw` (cyan outline) fills the west four fifths with its twelve SRAM
strips (blue) and the lanes' cells, and the always-on top holds the east
fifth with its two incoherent buffers. TopMetal1 straps run north to south,
TopMetal2 straps east to west. Release 1.1's routed partition, with its
spare cells in magenta and the ECO's patch in green, is
[runs/corr_sw_eco_routed.png](runs/corr_sw_eco_routed.png) (run r12), and
the top's is [runs/velour_corr_eco_routed.png](runs/velour_corr_eco_routed.png).
Release 1.2's partition, with the nets of its metal change in yellow, is
[runs/corr_sw_metal_routed.png](runs/corr_sw_metal_routed.png), and the
synchronizer's spare group [runs/corr_sw_metal_zoom.png](runs/corr_sw_metal_zoom.png)
(run r13).

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the review
table in [doc/design_review.rst](doc/design_review.rst) and the integration
notes in [doc/integration.rst](doc/integration.rst).

## Status

RTL freeze is declared at run r09, with the RTL of commit 3dce724; a later
RTL change needs a reason from a report, a review finding or a failing
test, recorded with it. The outline is derived in the specification,
section 10.1, at 52% utilization of the r09 areas: a core of 2,940.96 x
1,470.42 um (4,324,446 um2) in a die of 2,944.80 x 1,477.98 um
(4,352,355 um2).

Release 1.2 is a metal-only change of release 1.1's partition. A start
now waits until the sample side has seen the last stop, so a stop taken
while sample_clk is stopped no longer leaves the next start without a first
sample (specification, section 6.5; review row E9). The function is built
from three of the partition's spare cells, with every cell, its place and
the fill of release 1.1 kept, and seven masks change: Metal1 to Metal4 and
Via1 to Via3. The top's logic does not change, and it keeps release 1.1's
layout. The RTL, testbench and flow scripts of release 1.0 and the patches
of release 1.1 stay as they are. The change ships as a third patch and its
mapping onto the spares in [eco/](eco/), which `make metal-final` takes onto
release 1.1's final databases. Release 1.2 is commit a8a3c14. From a
clean checkout of it with an empty build folder, `make signoff` rebuilt
releases 1.0, 1.1 and 1.2, ran the project's own checks and the views of
the three releases, and ended SIGNOFF PASS on all six configurations
(`corr_sw`, `velour_corr`, `corr_sw_eco`, `velour_corr_eco`,
`corr_sw_metal`, `velour_corr_metal`); the release runs of release 1.2's
configurations then ended SIGNOFF PASS (run r13, section 7). Run r13 gives
the failing case on release 1.1, the change's figures, the masks, the
spares used, the sign-off results and the surviving mutants.

What changed since release 1.1:

* A start waits until the enable as the sample side sees it, brought back
  into clk through a two-flop synchronizer, reads low. The stop does not
  wait for it, so release 1.1's bound on the stop and the power-down holds
  with sample_clk stopped. Once sample_clk runs, the start follows within
  two sample periods and 4 cycles of its first edge (specification,
  section 6.5; interface, CTRL.RUN and section 11).
* The testbench run stale_enable is self-checking with ten cases and one of
  release 1.2's sign-off runs. It fails on release 1.1 (`make
  stale-enable-on-1.1`, 8 of its 10 cases) and passes on release 1.2.
* The partition's layout takes two spare flops of group x6y3 and the mux of
  group x9y3; 2,625 of its 2,628 spares stay unused (specification,
  section 10.6). No cell is added, removed, moved or resized, and 13 nets
  are routed again. Sign-off's frozen check holds the cells, pins, outline
  and the untouched layers Via4 to TopMetal2 to release 1.1.
* The two flops are on scan chain 3, which grows from 1,406 to 1,408 flops.
* The hand-off views are written anew from release 1.2's databases (`make
  metal-handoff`). The chip takes the GDS, the netlists, the partition's
  SPEF, the timing models and the slow and fast constraints again; the
  abstract, the top's SPEF, the power intent and the typical-corner
  constraints are unchanged (integration notes, section 2.2).
* Each survivor of r12's mutants was taken up again (`tests/mutants/`): none
  shows at the block's ports, one is proved equivalent in functional
  operation, and the read tag's reason is in the specification's open
  items.

Release 1.1 is an ECO of release 1.0's layouts: a stop requested inside a
dump no longer waits for a batch without limit, so a power-down through
POWER.ON completes with sample_clk stopped (specification, section 6.3),
the batch stamp is settled before a batch's last write, and both levels
carry spare cells for later metal-only changes (section 10.5). The RTL of
release 1.0 stays as it is, and the change ships as the patches in
[eco/](eco/), which `make eco-final` takes onto the released databases.
Release 1.1 is commit 28549bc. From a clean checkout of it with an empty
build folder, `make signoff` rebuilt release 1.0 and the ECO, ran the
project's own checks and the views of both releases, and ended SIGNOFF PASS
on all four configurations (`corr_sw`, `velour_corr`, `corr_sw_eco`,
`velour_corr_eco`); the release runs (`signoff run ... --release`) then
ended SIGNOFF PASS on all four (run r12, section 9). Run r12 gives the failing case on release
1.0, the ECO's figures, the spares, the sign-off results and the findings
of a reading of release 1.0.

What changed since release 1.0:

* The sequencer's stop takes effect once no round has begun for 1,023
  cycles, and `ctl_stopped` comes at most 1,088 cycles after the request
  (specification, section 6.3; interface, sections 5.6, 11, 12.3 and 12.5).
  The new cases of the power and stops runs fail on release 1.0 and pass
  on release 1.1.
* The batch buffer steps its stamp at a batch's first write, so the
  gated-clock capture of the stamp no longer depends on the order of
  events (`make gated-capture`, which fails on release 1.0's batch buffer
  with a late clock-gate model).
* The partition's layout takes the patch (415 cells, 375 removed), 157
  repair cells and 2,628 spare cells in 81 groups; the top's takes 900
  spare cells in 27 groups and no logic change. Placement, pins and outline
  of release 1.0 are kept, as sign-off's frozen check shows at both levels.
* The power intent names the clamp enable by a pin that synthesis keeps,
  the hand-off constraints come per mode and corner, sign-off's LVS passes
  the merged GDS against the joined netlist, and the mutants that survived
  release 1.0 have tests or proofs (r12, section 7).
* Every hand-off view is written anew from the ECO's databases
  (`make eco-handoff`), and the chip must take all of them again
  (integration notes, section 2.1).

Release 1.0 is commit 68289e4. From a clean checkout of it,
`make signoff` rebuilt both levels to GDS, ran the project's own checks,
built and read back the hand-off views and ended SIGNOFF PASS on the
partition (29 checks) and on the top (31 checks, the partition's level
included), and the release runs (`signoff run ... --release`) then ended
SIGNOFF PASS at both levels. Run r11 records the release, the first
candidate that failed at the top, and the fix. The figures of both
releases are recorded in [runs/signoff.csv](runs/signoff.csv).

Closed: every target of the table below that the sign-off command judges,
at the three releases; the project's own checks on each release's final netlists
and GDS (scan shift through all ten chains, the four-state reset check, the
final-netlist power cycle, flat timing in every mode and corner, the flat
clock tree, strict antennas across the partition edge, the spare cells);
the kit's extra DRC rules on both levels of each release; the hand-off
views with their read-back; and review row E9.

Open:

* The testbench takes 67 s for release 1.2's nine runs (50 to 56 s for the
  eight of releases 1.0 and 1.1 in r12) against the 40 s that the sign-off
  bench asks for. It is listed in [signoff/pending](signoff/pending) with
  its figure, and run r10 gives the cause.
* Releases 1.0 and 1.1 keep the miss of review row E9: `make stale-enable`
  fails once it is gone from either.
* Mutants that survive (three of the partition's 30, two of the top's 30 in
  the r13 draws) are neither killed nor proved equivalent, except the
  isolation mutant, proved equivalent in functional operation; r13,
  section 6, gives each with its reason. Both levels are above the
  specification's bars.
* The timing models are pessimistic on outputs by the clock reconvergence
  credit that a model cannot carry (up to 136 ps at the slow corner)
  (integration notes, section 6.1).
* The abstract has not been used in a chip-level placement or route. The
  partition's inside in the merged GDS is compared with the joined netlist
  in two parts (its own LVS, and `make check-joined` against its DEF), not
  by one run.

## Targets and results

Each figure names its run record in [runs/](runs/) and the commit it was
built from. Release 1.2 (run r13) rebuilt releases 1.0, 1.1 and 1.2 from a
clean checkout and ran the project's own checks, the views and the
sign-off command on them; the table gives release 1.2's figures, with
release 1.1's in r12 and release 1.0's in r11. Cell counts and utilization
count the spare cells apart from the function's cells.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Start after a stop with sample_clk stopped | a start waits until the sample side has seen the stop, at most two sample periods and 4 cycles after sample_clk returns (section 6.5) | 10 of 10 stale_enable cases pass; 8 of them fail on release 1.1, BATCHES 0 after the start in the case of review row E9 | r13, a8a3c14 | met |
| Stop and power-down without batches | stop within 1,024 cycles of the request, `ctl_stopped` within 1,088 cycles, power-down completes with sample_clk stopped | power and stops runs pass; with the start waiting, a stop 1,010 cycles after the request and a power-down in 228 cycles (stale_enable run); on release 1.0 the power-down never completes (r12) | r13, a8a3c14 | met |
| Core clock, every mode and corner | 115 MHz | sign-off setup slack +0.137 ns (partition, the test-mode reset in shift mode; +0.789 ns in func), +0.729 ns (top, func; +1.140 ns in shift); flat +0.636 ns on clk at the slow corner; the change's own paths at least +2.09 ns | r13, a8a3c14 | met |
| Hold, every mode and corner | no negative slack | sign-off +0.076 ns (partition), +0.076 ns (top); flat +0.077 ns on clk at the fast corner; the change's own paths at least +0.18 ns | r13, a8a3c14 | met |
| Flat timing across both routed levels | no negative slack in func, aon, shift at slow, typical, fast | 36 of 36 clock and corner rows pass, paths through the partition pins included | r13, a8a3c14 | met |
| Cycles per sample | at most 8.2 | 8.05 | r13, a8a3c14, workload run | met |
| Testbench | the runs pass, under 40 s together | 9 of 9 pass in release 1.2's sign-off bench, 67 s | r13, a8a3c14 | passes; time missed |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.6% of branches; top 99.2% and 98.8% | r13, a8a3c14 | met |
| Mutants | 85% of all, 70% of control | partition 29 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | r13, a8a3c14 | met; survivors in r13, section 6 |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean on the RTL with all three patches | r13, a8a3c14 | met |
| Scan shift | every chain shifts | 10 of 10 chains, length and order, final netlists; the two used spare flops on chain 3 (1,408 flops), the unused spare flops off the chains | r13, a8a3c14 | met |
| Final-netlist power cycle | switched outputs unknown while off, no block output or always-on flop unknown, two epochs matching the model after reload | PASS all 14 checks, R3, R7 and R8, the used spare flops among the 8,932 | r13, a8a3c14 | met |
| Placed cells | estimate about 31,000, corrected to about 61,000 (specification, section 5.6) | 61,901 routed function cells (48,486 partition, 13,415 top) and 3,528 spare cells (2,628 and 900), 3 of them used, at LAGS 48 | r13, a8a3c14 | estimate corrected, not met; corrected size met |
| Synthesized cells | at most 81,000 and 12,000 | 37,798 partition (RTL with all three patches), 9,900 top, macros aside | r13, a8a3c14 | met |
| Utilization, die area | 52%, die at most 4,400,000 um2 | 52.32% of the core for the function's cells, 53.82% with the spares; die 4,352,355 um2 | r13, a8a3c14 | met |
| Spare cells | groups in both domains, kinds from the logic's mix; used spares held to their use (section 10.5) | 81 groups on VDD_SW, 27 on VDD_AO; 3 partition spares used (2 flops of x6y3, the mux of x9y3), 2,625 and 900 unused; `make check-spares-metal` passes and its selftest fails 20 of 20 planted faults | r13, a8a3c14 | met |
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, outline and the supply grid kept; equivalence with the patched RTL | 0, 0, 0 and 0, 13 nets rerouted; frozen (base layers, Via4 to TopMetal2) and equiv pass; 7 masks change (Metal1 to Metal4, Via1 to Via3); the special nets equal release 1.1's at both levels | r13, a8a3c14 | met |
| ECO of release 1.1 | frozen placement, pins and outline; equivalence with the patched RTL | frozen and equiv pass at both levels; partition 3,200 cells added, 375 removed, 1 resized, 0 moved, 2,909 nets rerouted; top 900, 0, 0, 0 and 641 | r12, 28549bc | met |
| Pin sides, macro orientation, layers, scan chains | plan's floorplan | all met at both levels, unchanged from release 1.0 | r13, a8a3c14 | met |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns, every corner | flat over all 10,069 clk sinks: 2.106 to 2.357 ns and 0.251 ns (slow), 1.471 ns and 0.145 ns (typical), 0.976 ns and 0.098 ns (fast) | r13, a8a3c14 | met |
| Routing | no violation | 0 router markers, 0 antenna violations, both levels | r13, a8a3c14 | met |
| Antennas across the partition edge | no marker of the stricter deck | 0 markers on the top's GDS | r13, a8a3c14 | met |
| The kit's extra DRC rules | no marker | partition: drc PASS, 3 of 3 items (4,910 s, one core); top: drc PASS, 3 of 3 items (1,112 s) | r13, a8a3c14, working build of the same layouts | met |
| Power, rounds and dump windows | reported | partition 61.98 mW (rounds), 48.44 mW (dump); top 70.96 mW (rounds, with the partition's 61.98 mW), 71.44 mW (dump) | r13, a8a3c14 | reported |
| Static IR drop | at most 0.8% on every rail, both windows | partition 0.470% on VDD_SW and 0.443% on VSS (rounds), 0.431% and 0.405% (dump); top 0.133% VDD_SW, 0.060% VDD_AO, 0.166% VSS (rounds), 0.133%, 0.061% and 0.167% (dump) | r13, a8a3c14 | met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC per mode and corner, UPF, read back | all rebuilt from release 1.2 by `make metal-handoff`; `make check-views` passes, the timing models and constraints within 30 ps of flat timing at each corner | r13, a8a3c14 | met |
| LVS of the merged GDS | the joined netlist with supplies against the whole GDS | sign-off LVS PASS, 11 of 11 items (192 s), the partition taken by its own passing run; `make check-joined` passes | r13, a8a3c14 | met, in two parts inside the partition |
| Sign-off, partition | SIGNOFF PASS | `corr_sw_metal`: SIGNOFF PASS, 30 checks, frozen, equivalence, DRC and LVS included; release run: SIGNOFF PASS, 30 checks (26 min 25 s) | r13, a8a3c14 | met |
| Sign-off, top | SIGNOFF PASS | `velour_corr_metal`: SIGNOFF PASS, 31 checks, equivalence, DRC, LVS, the partition's level and the die-area goal included, the layout release 1.1's; release run: SIGNOFF PASS, 31 checks (17 min 16 s) | r13, a8a3c14 | met |

## Hand-off

`make metal-handoff` writes the views of release 1.2 that chip integration
takes into `build/eco2/views/`, from release 1.2's final databases of both
levels, `make eco-handoff` release 1.1's into `build/eco/views/`, and `make
views` release 1.0's into `build/views/`: the GDS of the
whole block, its abstract (LEF) with the supply pins VDD_SW, VDD_AO and VSS
at the TopMetal2 taps, timing models (Liberty) at the slow, typical and fast
corners, the hierarchical netlist and the netlist with supply connections,
SPEF of both levels at each corner, port constraints (SDC) of the modes
func, aon and shift at each corner, the power intent (UPF) of both domains,
and a MANIFEST with the checksums and the commit. `make check-views` reads
them back (with the same variables as `make eco-handoff` for release 1.1): the
abstract and the timing models load, their supply pins match the power
intent, their signal pins match the netlist, the taps lie on the sign-off
source points, every cell's supply pins are connected, every name of the
power intent resolves in the final netlist, each module of the joined
netlist matches its level's final DEF, the constraints match the committed
budgets, and each timing model's and each constraint file's port slack
agrees with flat timing of the routed levels within 30 ps at its corner.
`make check-views-selftest` shows each of these checks failing on a bad
input, among them views with VDD_SW left out. The integration notes give
the supplies, sequences, clocks, budgets, scan chains and views in full.

## Tools

The project needs `signoff` (the sign-off command, configured in
[signoff/](signoff/)) and the synthesis, layout, simulation and equivalence
tools named in [tools/](tools/README.rst), which also gives their versions and
which tool runs each step. Open tools draw the pictures (OpenROAD).

## Test

    make ci

runs what continuous integration runs: the sign-off command's lock, design,
testbench and coverage checks on both levels with the top's mutants, the
partition through global placement with its checks and the equivalence of
its placed netlist, the early sign-off of both levels, the four-state reset
check and the failing cases of the floorplan and reset checks. `.ci/run`
installs what is missing and calls it.

`make signoff` rebuilds both levels of release 1.0 to GDS, takes the ECO
of release 1.1 onto them (`make eco-final`) and release 1.2's metal change
onto those (`make metal-final`), and writes the sign-off source points. It
then runs the project's own checks on the final netlists and GDS of the
three releases (scan shift, reset, power cycle, flat clock tree, flat
timing, strict antennas, the spare cells, and for release 1.2 the mask
layers and the supply grid against release 1.1), builds and checks the
hand-off views of each, and beside them runs the sign-off command on the
partition and then on the top of each release (`corr_sw`, `velour_corr`,
`corr_sw_eco`, `velour_corr_eco`, `corr_sw_metal`, `velour_corr_metal`);
`SIGNOFF_FLAGS=--record` records the figures. From a clean checkout it
took 63 min 39 s (run r13). Other entry points: `make
synth`, `make place`, `make final`, `make eco`, `make check-floorplan`,
`make flat-timing`, `make flat-timing-final`, `make power-cycle`, `make
clock-tree-flat`, `make antenna-strict` (a stricter copy of the kit's
antenna deck on the top's GDS), `make power-sources` (the sign-off source
points from the top's grid), `make views`, `make check-views`, `make
image-block` (the picture above) and the `-selftest` targets of each own check.
`make stale-enable` runs a known miss of the RTL on both releases (a stop
and the next start's strobe while sample_clk is stopped) and fails once the
miss is gone.
The kit's extra DRC rules run from `signoff/*.extra_rules.toml` (the levels
of each release), each with `signoff run ... --only drc` and its own
`--out`. Sign-off's LVS of the merged GDS against the joined netlist runs
from `signoff/velour_corr_joined_lvs.toml` (after `make views
joined-spice`), `signoff/velour_corr_eco_joined_lvs.toml` (after `make
eco-handoff eco-joined-spice`) and `signoff/velour_corr_metal_joined_lvs.toml`
(after `make metal-handoff metal-joined-spice`), with `--only lvs` and its
own `--out`.
`make check-spares` holds both ECO layouts' spare cells to the
specification, and `make check-spares-selftest` shows each item failing.
`make check-spares-metal` does the same for release 1.2, with release 1.1's
final DEF as the start and nothing excepted, and holds the spares that the
metal change lists as used to the specification's rules for used spares.
Its log gives the kinds held, used and left in each group that the change
took. The partition's selftest also runs on release 1.2's final database,
which must exist, and plants a fault for each rule of a used spare.

`make metal-final` maps patch 03 of [eco/](eco/) onto the partition's spare
cells in release 1.1's final database (`eco/03_enable_seen.tcl` names the
functions, their anchors and pin ends), routes only the touched nets, and
writes release 1.2's GDS, views and a top that keeps release 1.1's layout
under `build/eco2/`. `make metal-equiv` proves the partition's final netlist
equal to the synthesis of the three patches, `make metal-layers` lists the
masks that change and compares the supply grid with release 1.1's, `make
metal-images` draws the used spares and touched nets, and `make
stale-enable-on-1.1` shows release 1.2's stale_enable run failing on release
1.1.

`make eco-final` takes the RTL patches in [eco/](eco/) onto the released
layouts of both levels without a new implementation. The patched sources are
synthesized as for the release, the cones of the registers whose next state
changed are copied into the partition's final database, and the old cones
are swept. The new cells are then placed and routed with every other cell
locked, spare cells are added, and only what fails timing is repaired. Both
levels' GDS and a report of the changes against the released DEF go to
`build/eco/`. `make eco-equiv` proves the ECO partition's final netlist
equal to the synthesis of the patched sources, and `make eco-equiv-selftest`
and `make eco-cones-selftest` show the equivalence failing on the released
netlist and the patch stopping at a new register.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL: shared sizes, wrappers, partition units, top units |
| model/ | bit-exact reference model of the stream |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement and view scripts |
| scripts/ | the project's own checks and pictures |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, review table, integration notes |
| eco/ | RTL patches of the ECOs on the released layouts, and the mapping of patch 03 onto spare cells |
| runs/ | run table, run records and layout pictures |
| tools/ | tool names, synthesis script, equivalence job |
| upf/ | power intent of both domains |
| tests/ | benches of the own checks and their failing cases |
| designs/ | sign-off's design description of the partition |
