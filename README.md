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
TopMetal2 straps east to west.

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

Release 1.0 is commit 68289e4. From a clean checkout of it,
`make signoff` rebuilt both levels to GDS, ran the project's own checks,
built and read back the hand-off views and ended SIGNOFF PASS on the
partition (29 checks) and on the top (31 checks, the partition's level
included), and the release runs (`signoff run ... --release`) then ended
SIGNOFF PASS at both levels. Run r11 records the release, the first
candidate that failed at the top, and the fix. The figures are recorded in
[runs/signoff.csv](runs/signoff.csv).

Closed: every target of the table below that the sign-off command judges,
the project's own checks (scan shift through all ten chains, the four-state
reset check, the final-netlist power cycle, flat timing in every mode and
corner, the flat clock tree, strict antennas across the partition edge),
the kit's extra DRC rules on the release top and on the partition, whose
layout release 1.0 repeats, and the hand-off views with their read-back.

Open:

* The testbench takes 83 to 110 s against the 40 s that the sign-off bench
  asks for. It is listed in [signoff/pending](signoff/pending) with its
  figure, and run r10 gives the cause.
* Mutants that survive (one of the partition's 30, three or four of the
  top's 30) are listed in runs r09 and r11; both levels are above the
  specification's bars.
* The timing models are pessimistic on outputs by the clock reconvergence
  credit that a model cannot carry (up to 136 ps at the slow corner), and
  the hand-off constraints' hold values are pessimistic at the slow corner
  (integration notes, sections 2 and 6.1).
* The abstract has not been used in a chip-level placement or route, and the
  joined netlist with supply connections has not been compared with the GDS
  as a whole (each level's was, by sign-off's LVS).

## Targets and results

Each figure names its run record in [runs/](runs/) and the commit it was
built from. Release 1.0 (run r11) rebuilt both levels from a clean checkout
of commit 68289e4 and ran the project's own checks, the views and the
sign-off command on them.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, every mode and corner | 115 MHz | sign-off setup slack +0.064 ns (partition, the test-mode reset tree in shift mode; +0.862 ns in func), +0.730 ns (top, func; +1.151 ns in shift); flat +0.772 ns on clk at the slow corner | r11, 68289e4 | met |
| Hold, every mode and corner | no negative slack | sign-off +0.071 ns (partition), +0.076 ns (top); flat +0.072 ns on clk at the fast corner | r11, 68289e4 | met |
| Flat timing across both routed levels | no negative slack in func, aon, shift at slow, typical, fast | 36 of 36 clock and corner rows pass, paths through the partition pins included | r11, 68289e4 | met |
| Cycles per sample | at most 8.2 | 8.05 | r11, 68289e4, workload run | met |
| Testbench | eight runs pass, under 40 s together | 8 of 8 pass in the sign-off bench, 83 to 110 s in all in the four sign-off runs | r11, 68289e4 | passes; time missed |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.6% of branches; top 99.2% and 98.8% | r11, 68289e4 | met |
| Mutants | 85% of all, 70% of control | partition 29 of 30 and 18 of 20; top 27 of 30 and 20 of 20 (26 of 30 in its release run) | r11, 68289e4 | met; survivors in r11 |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean; fails on a removed reset | r11, 68289e4 | met |
| Scan shift | every chain shifts | 10 of 10 chains, length and order, final netlists | r11, 68289e4 | met |
| Final-netlist power cycle | switched outputs unknown while off, no block output or always-on flop unknown, two epochs matching the model after reload | PASS all 14 checks, R3, R7 and R8 | r11, 68289e4 | met |
| Placed cells | estimate about 31,000, corrected to about 61,000 (specification, section 5.6) | 61,704 routed (48,289 partition, 13,415 top) at LAGS 48 | r11, 68289e4 | estimate corrected, not met; corrected size met |
| Synthesized cells | at most 81,000 and 12,000 | 37,620 partition, 9,900 top, macros aside | r11, 68289e4 | met |
| Utilization, die area | 52%, die at most 4,400,000 um2 | 52.28% of the core, routed; die 4,352,355 um2 | r11, 68289e4 | met |
| Pin sides, macro orientation, layers, scan chains | plan's floorplan | all met at both levels | r11, 68289e4 | met |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns, every corner | flat over all 10,067 clk sinks: 2.086 to 2.357 ns and 0.271 ns (slow), up to 1.470 ns and 0.157 ns (typical), up to 0.976 ns and 0.107 ns (fast) | r11, 68289e4 | met |
| Routing | no violation | 0 router markers, 0 antenna violations, both levels | r11, 68289e4 | met |
| Antennas across the partition edge | no marker of the stricter deck | 0 markers on the top's GDS (44 on 8 gates with the boundary diodes taken out of the r09 GDS) | r11, 68289e4 | met |
| The kit's extra DRC rules | no marker | partition: drc PASS, 0 markers in the 272 extra-rule categories (r10, 11,925 s; release 1.0 repeats its layout); release top: drc PASS, 862 rules, 0 markers (1,144 s) | r10, 04a6e89; r11, 68289e4 | met |
| Power, rounds and dump windows | reported | partition 61.88 mW (rounds), 48.35 mW (dump); top 70.85 mW (rounds, with the partition's 61.88 mW), its own cells 9.46 mW (dump) | r11, 68289e4 | reported |
| Static IR drop | at most 0.8% on every rail, both windows | partition 0.472% on VDD_SW and 0.444% on VSS (rounds), 0.439% and 0.416% (dump); top 0.133% VDD_SW, 0.060% VDD_AO, 0.166% VSS (rounds), 0.062% VDD_AO and 0.075% VSS from its own cells (dump) | r11, 68289e4 | met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC, UPF, read back | all built by make views; make check-views passes and fails on each bad input, the timing models within 18 ps of flat timing at each corner | r11, 68289e4 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC and LVS included; release run: SIGNOFF PASS, 29 checks (38 min 59 s) | r11, 68289e4 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, DRC, LVS, the partition's level and the die-area goal included; release run: SIGNOFF PASS, 31 checks (26 min 5 s) | r11, 68289e4 | met |

## Hand-off

`make views` writes the views that chip integration takes into
`build/views/`, from the final databases of both levels: the GDS of the
whole block, its abstract (LEF) with the supply pins VDD_SW, VDD_AO and VSS
at the TopMetal2 taps, timing models (Liberty) at the slow, typical and fast
corners, the hierarchical netlist and the netlist with supply connections,
SPEF of both levels at each corner, port constraints (SDC) of the modes
func, aon and shift, the power intent (UPF) of both domains, and a MANIFEST
with the checksums and the commit. `make check-views` reads them back: the
abstract and the timing models load, their supply pins match the power
intent, their signal pins match the netlist, the taps lie on the sign-off
source points, every cell's supply pins are connected, the constraints match
the committed budgets, and each timing model's port slack agrees with flat
timing of the routed levels within 30 ps at each corner.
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

`make signoff` rebuilds both levels to GDS and writes the sign-off source
points. It then runs the project's own checks on the final netlists and GDS
(scan shift, reset, power cycle, flat clock tree, flat timing, strict
antennas), builds and checks the hand-off views, and beside them runs the
sign-off command on the partition and then on the top;
`SIGNOFF_FLAGS=--record` records the figures. Other entry points: `make
synth`, `make place`, `make final`, `make eco`, `make check-floorplan`,
`make flat-timing`, `make flat-timing-final`, `make power-cycle`, `make
clock-tree-flat`, `make antenna-strict` (a stricter copy of the kit's
antenna deck on the top's GDS), `make power-sources` (the sign-off source
points from the top's grid), `make views`, `make check-views`, `make
image-block` (the picture above) and the `-selftest` targets of each own check.
`make stale-enable` runs a known miss of the RTL on both releases (a stop
and the next start's strobe while sample_clk is stopped) and fails once the
miss is gone.
The kit's extra DRC rules run from `signoff/*.extra_rules.toml`, each with
`signoff run ... --only drc` and its own `--out`.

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
| eco/ | RTL patches of a functional ECO on the released layouts |
| runs/ | run table, run records and layout pictures |
| tools/ | tool names, synthesis script, equivalence job |
| upf/ | power intent of both domains |
| tests/ | benches of the own checks and their failing cases |
| designs/ | sign-off's design description of the partition |
