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
(run r13). Release 2.0's routed levels with their clock gates in magenta
and spare cells in green are [runs/corr_sw_lp_gates.png](runs/corr_sw_lp_gates.png)
and [runs/velour_corr_lp_gates.png](runs/velour_corr_lp_gates.png) (run r15).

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

Release 2.0 takes a third of the power out of the block with release
1.2's function, clocks, outline, pins and supply taps. It gates the clocks
of the registers that hold in most cycles, at both levels, and both levels
are implemented anew from synthesis, so every mask changes. In the
sign-off workload the partition draws 42.22 mW in the rounds window and
29.95 mW in the dump window (61.98 and 48.44 mW at release 1.2), and the
top's own cells 3.81 and 4.76 mW (8.93 and 9.07 mW), against goals of
52.7, 41.2, 8.03 and 8.16 mW (specification, section 14; run r15). Every
target of release 1.2 is still met. The RTL of releases 1.0 to 1.2, their
testbench, model and patches stay as they are; release 2.0's RTL is a
fourth patch in [eco/](eco/), which `make lp-final` builds into `build/lp/`
with the release 1.0 flow and `flow/lp.tcl`. Release 2.0 is commit
5c89164. From a clean checkout of it with an empty build folder, `make
signoff` rebuilt releases 1.0, 1.1, 1.2 and 2.0, ran the project's own
checks and the views of each, and all eight configurations ended SIGNOFF
PASS; the release runs of `corr_sw_lp` and `velour_corr_lp` then ended
SIGNOFF PASS (run r15, section 9). `make signoff` itself exited 2 there,
because release 2.0's abstract comparison ran before release 1.2's
hand-off abstract was written. The comparison and the steps after it then
passed in the same build, and commit 3ce639d runs the comparison after the
parallel checks; its own clean run of `make signoff` has not been
completed.

What changed since release 1.2:

* 131 clock gates through the project's clock-gate wrapper, 112 in the
  partition and 19 at the top, each enabled by exactly the load condition
  of its registers and held open by `test_mode` or `scan_en`. The lanes'
  accumulators keep six low bits on the accumulate clock and gate their ten
  high bits on a carry, a borrow or an exchange (specification, section
  14.4; interface, section 13).
* `make gating-check` measures every gate's clock edges in both power
  windows in simulation against the specification's table, and its
  selftest fails a lane shadow gate held open.
* Sign-off's power check broken down by group and unit for both releases
  (`make lp-power-breakdown`; runs r14 and r15).
* Pins and taps are placed from release 1.2's abstracts, and `make
  lp-abstract-check` finds both new abstracts equal to release 1.2's in
  outline, pins and taps. The enable's synchronizer of release 1.2 now
  stands 3.8 um from its source, where its wire was 698 um long.
* Spare cells are placed with the new layout (82 groups in the partition,
  25 at the top), and the ECO stage repairs again on the extracted wires of
  its own route.
* The port-event comparison of surviving mutants is a project check (`make
  mutant-ports`, `make lp-mutant-ports`), and every survivor of release
  2.0's draw is killed by the gating check, proved equivalent in
  functional operation, or listed with its reason (`tests/mutants/`).
* Every hand-off view but the power intent and the tap report is new
  (integration notes, section 2.3).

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
at the four releases, and release 2.0's power goals; the project's own checks on each release's final netlists
and GDS (scan shift through all ten chains, the four-state reset check, the
final-netlist power cycle, flat timing in every mode and corner, the flat
clock tree, strict antennas across the partition edge, the spare cells);
the kit's extra DRC rules on both levels of each release; the hand-off
views with their read-back; and review row E9.

Open:

* The testbench takes 92 to 105 s for release 2.0's nine runs (67 s for
  release 1.2's in r13) against the 40 s that the sign-off bench asks for.
  It is listed in [signoff/pending](signoff/pending) with its figure, and
  run r10 gives the cause.
* Releases 1.0 and 1.1 keep the miss of review row E9: `make stale-enable`
  fails once it is gone from either.
* Of release 2.0's eight surviving mutants, three are proved equivalent in
  functional operation only, and two rest on their reasons, among them
  `sts_batches` without its reset, whose proof ended undecided in three
  scopes; no port event of the nine runs changes under either
  (`tests/mutants/README.rst`). Release 1.2's survivors are as r13, section
  6, gives them, and none changes a port event (`make mutant-ports`). Both
  levels of every release are above the specification's bars.
* The timing models are pessimistic on outputs by the clock reconvergence
  credit that a model cannot carry (up to 136 ps at the slow corner)
  (integration notes, section 6.1).
* The abstract has not been used in a chip-level placement or route. The
  partition's inside in the merged GDS is compared with the joined netlist
  in two parts (its own LVS, and `make check-joined` against its DEF), not
  by one run.

## Targets and results

Each figure names its run record in [runs/](runs/) and the commit it was
built from. Release 2.0 (run r15) rebuilt releases 1.0, 1.1, 1.2 and 2.0
from a clean checkout and ran the project's own checks, the views and the
sign-off command on them; the table gives release 2.0's figures, with
release 1.2's in r13, release 1.1's in r12 and release 1.0's in r11. Cell
counts and utilization count the spare cells apart from the function's
cells.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Power, partition | at most 52.7 mW (rounds window) and 41.2 mW (dump window), release 1.2's workload, windows, corner and parasitics | 42.22 mW and 29.95 mW (61.98 and 48.44 mW at release 1.2) | r15, 5c89164 | met |
| Power, top's own cells | at least 10% below release 1.2's 8.93 and 9.07 mW (8.03 and 8.16 mW) | 3.81 mW and 4.76 mW; 3.86 and 5.15 mW with the top's SRAMs (8.98 and 9.46 mW at release 1.2) | r15, 5c89164 | met |
| Clock gating | each gate's share of clock edges in both windows within the specification's table (section 14.4) | 279 gates in 83 rows pass; the selftest fails a lane shadow gate held open | r15, 5c89164 | met |
| Start after a stop with sample_clk stopped | a start waits until the sample side has seen the stop, at most two sample periods and 4 cycles after sample_clk returns (section 6.5) | 10 of 10 stale_enable cases pass in release 2.0's bench | r15, 5c89164 | met |
| Stop and power-down without batches | stop within 1,024 cycles of the request, `ctl_stopped` within 1,088 cycles, power-down completes with sample_clk stopped | power, stops and stale_enable runs pass | r15, 5c89164 | met |
| Core clock, every mode and corner | 115 MHz | sign-off setup slack +0.067 ns (partition, the test-mode reset in shift mode; +0.682 ns in func), +0.718 ns (top, func) | r15, 5c89164 | met |
| Hold, every mode and corner | no negative slack | sign-off +0.068 ns (partition), +0.072 ns (top), both into an SRAM at the fast corner | r15, 5c89164 | met |
| Flat timing across both routed levels | no negative slack in func, aon, shift at slow, typical, fast | 36 of 36 clock and corner rows pass, paths through the partition pins included | r15, 5c89164 | met |
| Cycles per sample | at most 8.2 | 8.05 | r15, 5c89164, workload run | met |
| Testbench | the runs pass, under 40 s together | 9 of 9 pass in release 2.0's sign-off bench, 92 to 105 s | r15, 5c89164 | passes; time missed |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.4% of branches; top 99.2% and 98.8% | r15, 5c89164 | met |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 18 of 20; top 27 of 30 and 17 of 20 | r15, 5c89164 | met; every survivor settled in `tests/mutants/` |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean on release 2.0's RTL | r15, 5c89164 | met |
| Scan shift | every chain shifts, chains within their domains | 10 of 10 chains, length and order, final netlists, 11,690 flops; gates open in shift | r15, 5c89164 | met |
| Final-netlist power cycle | switched outputs unknown while off, no block output or always-on flop unknown, two epochs matching the model after reload | PASS all 14 checks, R3, R7 and R8 | r15, 5c89164 | met |
| Placed cells | estimate about 31,000, corrected to about 61,000 (specification, section 5.6) | 64,338 routed function cells (50,844 partition, 13,494 top) and 3,562 spare cells (2,686 and 876), at LAGS 48 | r15, 5c89164 | estimate corrected, not met; corrected size met |
| Synthesized cells | at most 81,000 and 12,000 | 40,530 partition, 9,953 top, macros aside | r15, 5c89164 | met |
| Utilization, die area | 52%, die at most 4,400,000 um2 | 52.93% of the core for the function's cells (52.32% at release 1.2), 54.45% with the spares; die 4,352,355 um2, outline unchanged | r15, 5c89164 | met |
| Outline, pins, supply taps | release 1.2's, so that the chip's floorplan does not change | both abstracts equal release 1.2's in outline, pins and taps (`make lp-abstract-check`) | r15, 5c89164 | met |
| Spare cells | groups in both domains, kinds from the logic's mix (section 10.5) | 82 groups on VDD_SW, 25 on VDD_AO, placed with the layout; `make check-spares` passes on both levels | r15, 5c89164 | met |
| Crossing of release 1.2 | a short wire to the enable's synchronizer | first stage 3.8 um from its source, net 108 um (698 um at release 1.2) | r15, 5c89164 | met |
| Pin sides, macro orientation, layers, scan chains | plan's floorplan | all met at both levels | r15, 5c89164 | met |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns, every corner | flat over all clk sinks, gated branches and SRAMs included: at most 2.418 ns and 0.344 ns (slow), 1.529 ns and 0.225 ns (typical), 1.024 ns and 0.161 ns (fast) | r15, 5c89164 | met |
| Routing | no violation | 0 router markers, 0 antenna violations, both levels | r15, 5c89164 | met |
| Antennas across the partition edge | no marker of the stricter deck | 0 markers on the top's GDS | r15, 5c89164 | met |
| The kit's extra DRC rules | no marker | partition: drc PASS, 3 of 3 items (5,103 s); top: drc PASS, 3 of 3 items (1,726 s), from `signoff/*_lp.extra_rules.toml` | r15, 5c89164, working build of the same layouts | met |
| Static IR drop | at most 0.8% on every rail, both windows | partition 0.315% on VDD_SW and 0.306% on VSS (rounds), 0.239% and 0.223% (dump); top 0.090% VDD_SW, 0.033% VDD_AO, 0.099% VSS (rounds), 0.090%, 0.037% and 0.105% (dump) | r15, 5c89164 | met |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC per mode and corner, UPF, read back | all rebuilt from release 2.0 by `make lp-checks`; `make check-views` passes, the timing models and constraints within 30 ps of flat timing at each corner | r15, 5c89164 | met |
| Sign-off, partition | SIGNOFF PASS | `corr_sw_lp`: SIGNOFF PASS, 30 checks, equivalence, DRC, LVS, the power goal and the record included; release run: SIGNOFF PASS, 30 checks (19 min 30 s) | r15, 5c89164 | met |
| Sign-off, top | SIGNOFF PASS | `velour_corr_lp`: SIGNOFF PASS, 31 checks, equivalence, DRC, LVS, the partition's level, the goals and the record included; release run: SIGNOFF PASS, 31 checks (11 min 51 s) | r15, 5c89164 | met |

## Hand-off

`make lp-checks` writes the views of release 2.0 that chip integration
takes into `build/lp/views/`, from release 2.0's final databases, and reads
them back. `make metal-handoff` writes release 1.2's into `build/eco2/views/`, from release 1.2's final databases of both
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
check, the failing cases of the floorplan and reset checks, and for release
2.0 its testbench and coverage, the gating check and the status reset
check, each with its selftest. `.ci/run` installs what is missing and calls
it.

`make signoff` also builds release 2.0 (`make lp-final`), runs its own
checks, its views, the gating check, the status reset check and the
settlement of its surviving mutants (`make lp-checks`), runs the sign-off
command on `corr_sw_lp` and `velour_corr_lp`, then the dump-window runs of
releases 1.2 and 2.0 (`corr_sw_lp_dump.toml` and `velour_corr_lp_dump.toml`
hold release 2.0's dump-window goals) and the power breakdown of both
releases (`make lp-power-breakdown`, into `build/power/`). `make lp-run
TARGET=...` runs any stage or check of the flow on release 2.0, and `make
lp-images` draws its levels with their clock gates.

`make status-reset-check` reads the status counters over APB after each
reset of the interface (power-on, a power-down and power-up,
`sample_rst_n`, `presetn` and `rst_n`) and before the next start, in
functional mode and again with test_mode high. It holds them to the
interface's values: the partition's counters 0 after a partition reset, the
always-on ones 0 after `rst_n`, the counts kept otherwise, and PSLVERR
while the partition is off. The check runs on release 2.0's sources, `make
l64-status-reset-check` runs it on release 3.0's, and `make
status-reset-check-selftest` must see it fail on BATCHES with the
sequencer's count left without its reset (`tests/mutants/`).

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
took 101 min 39 s with release 2.0 (run r15; 63 min 39 s without it in r13). Other entry points: `make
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
| eco/ | RTL patches of the ECOs on the released layouts, the mapping of patch 03 onto spare cells, and release 2.0's clock-gating patch |
| runs/ | run table, run records and layout pictures |
| tools/ | tool names, synthesis script, equivalence job |
| upf/ | power intent of both domains |
| tests/ | benches of the own checks and their failing cases |
| designs/ | sign-off's design description of the partition |
