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

Both levels are routed to GDS in a first pass, with setup and hold met at
the slow and fast corners, no router or antenna violation, and the clock
tree within its insertion and skew limits, measured flat. The design is
**not signed off**: the first whole sign-off runs of both levels still
fail some checks, listed in [signoff/pending](signoff/pending) with their
figures and in the run records, and the placed-cell count is far above the
specification's estimate. RTL freeze is not declared yet.

## Targets and results

Each figure names the run record in [runs/](runs/) and the commit it was
made from.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner | 115 MHz | setup slack at placement +0.35 ns in the partition (r02, 1acbe5e) and +0.47 ns at the top (r05, be4dae3), ideal clocks | r02, r05 | met at placement |
| Flat timing across both levels | within 5% of the period at placement | clk +0.31 ns, pclk +3.44 ns, sample_clk +0.45 ns | r03, 8932fbe | met at placement |
| Cycles per sample | at most 8.2 | 8.04 | r04, 8c1478c, workload run | met |
| Testbench | eight runs pass, under 40 s together | 8 of 8 pass, 70 to 110 s in all depending on load | r04, 8c1478c | passes; time missed |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | r04, 8c1478c | met; 3 survivors listed |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean; fails on a removed reset | r07 | met |
| Scan shift | every chain shifts | 10 of 10 chains, length and order, placed and routed netlists | r07 | met |
| Placed cells | about 31,000 | about 60,400 routed (47,381 partition, 13,015 top) at LAGS 48 | r08, 15c0125 | missed |
| Synthesized cells, top | at most 12,000 | 9,813 | r05, be4dae3 | met |
| Utilization | 52% | 52.8% partition (r02), 49.1% top (r05) | r02, r05 | met |
| Pin sides, macro orientation, layers, scan chains | plan's floorplan | all met at both levels | r02, r05 | met |
| Equivalence, placed partition netlist | equal to the RTL | proved | r02, 1acbe5e | met |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns | 1.67 to 2.15 ns, 0.48 ns, flat over all clk sinks, slow corner | r08, 15c0125 | met |
| Setup and hold, routed | no negative slack, every mode and corner | setup +1.064 / +1.383 ns, hold +0.027 / +0.009 ns (partition / top, sign-off slack check) | r08, 15c0125 | met |
| Routing | no violation | 0 router markers, 0 antenna violations, both levels | r08, 15c0125 | met |
| Static IR drop, partition | at most 0.8% | 0.436% on VDD_SW and VSS | r08, 15c0125 | met |
| Sign-off, partition | SIGNOFF PASS | 23 checks pass, DRC and LVS included; open: coverage (branches 86.4%), rtl comparison of the delay-line output registers, record | r08, 15c0125 | open |
| Static IR drop, top | at most 0.8% | VDD_SW and VDD_AO pass; VSS 2.59% in the always-on fifth | r08, 54e20b0 | open |
| Sign-off, top | SIGNOFF PASS | 23 checks pass; open: two crossings, VSS drop, Metal1 pin grid in DRC, LVS and levels of the partition, record | r08, 15c0125 | open |

## Tools

The project needs `signoff` (the sign-off command, configured in
[signoff/](signoff/)) and the synthesis, layout, simulation and equivalence
tools named in [tools/](tools/README.rst), which also gives their versions and
which tool runs each step. Open tools draw the pictures (OpenROAD).

## Test

    make ci

runs what continuous integration runs: the sign-off command's lock, design
and testbench checks on both levels with the mutants, the partition through
global placement with its checks and the equivalence of its placed netlist,
the early sign-off of both levels, and the floorplan check's own failing
case. `.ci/run` installs what is missing and calls it.

Other entry points: `make synth`, `make place` (both levels, the partition
first), `make check-floorplan`, `make flat-timing`.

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
