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
test, recorded with it. The frozen outline is a core of 2,987.04 x 1,493.10
um (4,459,989 um2) in a die of 2,990.88 x 1,500.66 um (4,488,294 um2),
derived in the specification, section 10.1.

Both levels are routed to GDS, with an ECO stage on the routed database,
and both are signed off: `signoff run` ends SIGNOFF PASS on the partition
(29 checks) and on the top (31 checks), with their figures recorded in
[runs/signoff.csv](runs/signoff.csv). Three targets that the sign-off
command does not judge are missed: the placed-cell count stays far above the
specification's estimate, the flat clock skew misses its limit by 30 ps, and
the testbench takes longer than the sign-off bench asks. They are listed in
[signoff/pending](signoff/pending) with their figures.

## Targets and results

Each figure names the run record in [runs/](runs/) and the commit it was
made from. The layouts and own checks of r09 come from the design and flow
of commit 820d498, and its sign-off runs read them with the configuration
of commit 460b235.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, every mode and corner | 115 MHz | sign-off setup slack +1.022 ns (partition), +1.389 ns (top); flat +1.103 ns on clk at the slow corner | r09 | met |
| Hold, every mode and corner | no negative slack | sign-off +0.008 ns (partition), +0.067 ns (top); flat +0.034 ns on clk at the fast corner | r09 | met |
| Flat timing across both routed levels | no negative slack in func, aon, shift at slow, typical, fast | 36 of 36 clock and corner rows pass, paths through the partition pins included | r09 | met |
| Cycles per sample | at most 8.2 | 8.048 | r09, workload run | met |
| Testbench | eight runs pass, under 40 s together | 8 of 8 pass in the sign-off bench, 90 to 111 s in all depending on load | r09 | passes; time missed |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.6% of branches; every top module at least 90% | r09 | met |
| Mutants | 85% of all, 70% of control | partition 29 of 30 and 17 of 20, top 26 of 30 and 20 of 20, with the bench of 5b00455 | r09, 5b00455 | met; survivors in r09 |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean; fails on a removed reset | r09 | met |
| Scan shift | every chain shifts | 10 of 10 chains, length and order, final netlists | r09 | met |
| Final-netlist power cycle | switched outputs unknown while off, no block output or always-on flop unknown, two epochs matching the model after reload | PASS all 14 checks, 8,500 flops and 3,584 SRAM words lost and restored, R3, R7 and R8 | r09 | met |
| Placed cells | about 31,000 | about 60,950 routed (47,730 partition, 13,227 top) at LAGS 48 | r09 | missed |
| Synthesized cells | at most 81,000 and 12,000 | 37,620 partition, 9,900 top | r09 | met |
| Utilization | 52% | 50.5% of the frozen core, routed | r09 | met |
| Pin sides, macro orientation, layers, scan chains | plan's floorplan | all met at both levels | r02, r05 | met |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns | 2.121 to 2.750 ns, 0.630 ns, flat over all 10,067 clk sinks, slow corner | r09 | insertion met; skew missed by 30 ps |
| Routing | no violation | 0 router markers, 0 antenna violations, both levels | r09 | met |
| Power, rounds and dump windows | reported | partition 59.18 mW (rounds), 43.79 mW (dump); top 68.05 mW (rounds), 68.65 mW (dump), each with the partition's own 59.18 mW | r09 | reported |
| Static IR drop | at most 0.8% on every rail, both windows | partition 0.479% on VDD_SW and 0.458% on VSS (rounds), 0.397% and 0.380% (dump); top 0.130% VDD_SW, 0.057% VDD_AO, 0.185% VSS (rounds), at most 0.188% (dump) | r09 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, DRC and LVS included | r09 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, DRC, LVS and the partition's level included | r09 | met |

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

`make signoff` rebuilds both levels to GDS, runs the project's own checks
on the final netlists (scan shift, reset, power cycle, flat clock tree, flat
timing) and then the sign-off command on the partition and on the top;
`SIGNOFF_FLAGS=--record` records the figures. Other entry points: `make
synth`, `make place`, `make final`, `make eco`, `make check-floorplan`,
`make flat-timing`, `make flat-timing-final`, `make power-cycle` and the
`-selftest` targets of each own check.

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
