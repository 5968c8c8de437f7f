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

<img src="runs/velour_corr_routed.png" width="480" alt="Routed top level velour_corr with the partition corr_sw">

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

Both levels are routed to GDS on that outline, with an ECO stage on the
routed database, and both are signed off: `signoff run` ends SIGNOFF PASS
on the partition (28 checks) and on the top (30 checks, the partition's
level included). Their figures are recorded in
[runs/signoff.csv](runs/signoff.csv), and run r10 gives the causes and
fixes. One target that the sign-off command does not judge is missed: the
testbench takes longer than the sign-off bench asks. It is listed in
[signoff/pending](signoff/pending) with its figure. The kit's extra DRC
rules, which sign-off leaves out at this size, passed on both levels in runs
of their own.

## Targets and results

Each figure names the run record in [runs/](runs/). The layouts, own checks
and sign-off runs of r10 come from commit 04a6e89, and the design, flow,
constraints, testbench and sign-off configuration are unchanged since.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, every mode and corner | 115 MHz | sign-off setup slack +0.064 ns (partition, the test-mode reset tree in shift mode; +0.862 ns in func), +0.597 ns (top); flat +0.519 ns on clk at the slow corner | r10 | met |
| Hold, every mode and corner | no negative slack | sign-off +0.071 ns (partition), +0.091 ns (top), each within 5 ps of the flow's final figure; flat +0.072 ns on clk at the fast corner | r10 | met |
| Flat timing across both routed levels | no negative slack in func, aon, shift at slow, typical, fast | 36 of 36 clock and corner rows pass, paths through the partition pins included | r10 | met |
| Cycles per sample | at most 8.2 | 8.05 | r10, workload run | met |
| Testbench | eight runs pass, under 40 s together | 8 of 8 pass in the sign-off bench, 102 s (partition run) and 113 s (top run) in all | r10 | passes; time missed |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.6% of branches; top 99.2% and 98.8% | r10 | met |
| Mutants | 85% of all, 70% of control | partition 29 of 30 and 17 of 20, top 26 of 30 and 20 of 20 | r10 | met; survivors in r09 |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean; fails on a removed reset | r10 | met |
| Scan shift | every chain shifts | 10 of 10 chains, length and order, final netlists | r10 | met |
| Final-netlist power cycle | switched outputs unknown while off, no block output or always-on flop unknown, two epochs matching the model after reload | PASS all 14 checks, R3, R7 and R8 | r10 | met |
| Placed cells | estimate about 31,000, corrected to about 61,000 (specification, section 5.6) | 61,749 routed (48,289 partition, 13,460 top) at LAGS 48 | r10 | estimate corrected, not met; corrected size met |
| Synthesized cells | at most 81,000 and 12,000 | 37,620 partition, 9,900 top, macros aside | r10 | met |
| Utilization, die area | 52%, die at most 4,400,000 um2 | 52.29% of the core, routed; die 4,352,355 um2 | r10 | met |
| Pin sides, macro orientation, layers, scan chains | plan's floorplan | all met at both levels | r10 | met |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns, every corner | flat over all 10,067 clk sinks: 2.089 to 2.377 ns and 0.288 ns (slow), up to 1.497 ns and 0.181 ns (typical), up to 0.998 ns and 0.128 ns (fast) | r10 | met |
| Routing | no violation | 0 router markers, 0 antenna violations, both levels | r10 | met |
| Antennas across the partition edge | no marker of the stricter deck | 0 markers on the top's GDS (44 on 8 gates with the boundary diodes taken out of the r09 GDS) | r10 | met |
| The kit's extra DRC rules | no marker | r10 top: drc PASS, 0 markers (3,572 s); r10 partition: drc PASS, 0 markers in the 272 extra-rule categories (11,925 s) | r10 | met |
| Power, rounds and dump windows | reported | partition 61.88 mW (rounds), 48.35 mW (dump); top 70.96 mW (rounds), 71.44 mW (dump), each with the partition's own 61.88 mW | r10 | reported |
| Static IR drop | at most 0.8% on every rail, both windows | partition 0.472% on VDD_SW and 0.444% on VSS (rounds), 0.439% and 0.416% (dump); top 0.133% VDD_SW, 0.061% VDD_AO, 0.168% VSS (rounds), at most 0.168% (dump) | r10 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, DRC and LVS included | r10 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC, LVS, the partition's level and the die-area goal included | r10 | met |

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

`make signoff` rebuilds both levels to GDS, writes the sign-off source
points, runs the project's own checks on the final netlists and GDS (scan
shift, reset, power cycle, flat clock tree, flat timing, strict antennas)
and then the sign-off command on the partition and on the top;
`SIGNOFF_FLAGS=--record` records the figures. Other entry points: `make
synth`, `make place`, `make final`, `make eco`, `make check-floorplan`,
`make flat-timing`, `make flat-timing-final`, `make power-cycle`, `make
clock-tree-flat`, `make antenna-strict` (a stricter copy of the kit's
antenna deck on the top's GDS), `make power-sources` (the sign-off source
points from the top's grid) and the `-selftest` targets of each own check.
The kit's extra DRC rules run from `signoff/*.extra_rules.toml`, each with
`signoff run ... --only drc` and its own `--out`.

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
| runs/ | run table, run records and layout pictures |
| tools/ | tool names, synthesis script, equivalence job |
