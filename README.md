# Velour-CORR

Velour-CORR is a partial-interferometric GNSS reflectometry correlator for a
spaceborne altimetry receiver, in IHP SG13G2 at 115 MHz. It correlates 2-bit
I/Q reflected samples at 12.276 Msps against open-loop GPS C/A and Galileo E1
(BOC(1,1)) replicas of eight satellites in LAGS lag lanes, and streams
incoherent power waveforms over AXI4-Stream. The correlator is a switched
partition, `corr_sw` (VDD_SW), inside an always-on top, `velour_corr` (VDD_AO),
which keeps the APB registers, the epoch timebase, the power sequencer, the
isolation clamps, the incoherent buffers and the stream. The block holds
fourteen SRAMs, twelve in the partition and two at the top.

Two products are current. Release 2.0 has LAGS = 48 and is commit 5c89164 (run
r15). Release 3.0 is its 64-lag derivative on an outline of its own, a fifth
patch in [eco/](eco/) that sets LAGS = 64, and is commit 77e8734 (run r16).
`make l64-final` builds it into `build/l64/`.

<img src="runs/velour_corr_l64_gates.png" width="420" alt="Release 3.0's routed block velour_corr with the partition u_sw, the top's clock gates and its spare cells">

Release 3.0's routed block (run r16), clock gates magenta, spare cells green.

The specification, interface, review table and integration notes are in
[doc/](doc/), and what each release changed, with its sign-off, commit, run
record and open items, in [doc/release_notes.rst](doc/release_notes.rst). The
run table, records and layout pictures are in [runs/](runs/runs.rst), the
patches of the releases after 1.0 and the mapping of patch 03 onto spare cells
in [eco/](eco/), the RTL in rtl/, the stream's bit-exact model in model/, the
testbench in tb/, the constraints in constraints/, the power intent in upf/,
the layout scripts in flow/, the own checks in scripts/ with their benches in
tests/, and the sign-off configurations, locked limits, open items and design
description in signoff/ and designs/.

## Status

At commit 77e8734 every target of the table below that the sign-off command
judges is closed at the five releases 1.0 to 3.0: `corr_sw_l64` and
`velour_corr_l64` ended SIGNOFF PASS in whole runs with the record (run r16),
and release 2.0 stays as run r15 signed it off. So are release 2.0's power
goals, release 3.0's die goal, the project's own checks on each release's final
netlists and GDS (scan shift through all ten chains, the four-state reset
check, the final-netlist power cycle, flat timing in every mode and corner, the
flat clock tree, strict antennas across the partition edge, the spare cells,
the gating and status reset checks), and the hand-off views with their
read-back. Review row E9 is closed by release 1.2 (a8a3c14), and rows E33 to
E39 of the release 3.0 plan are passed. From a clean checkout of 77e8734,
`make signoff` rebuilt and signed off all five releases and exited 0, and the
release runs of both release 3.0 configurations passed (run r16).

Open at commit 77e8734 (the release notes give the open items of earlier
releases):

* bench_time: the testbench takes 126.8 s for release 3.0's nine runs and
  97.4 s for release 2.0's in the same conditions (92 to 105 s in r15), against
  the 40 s that the sign-off bench asks for. It is listed with its figures in
  [signoff/pending](signoff/pending), and run r10 gives the cause.
* Of each release's surviving mutants, three are proved equivalent in
  functional operation only and one rests on its reason. `sts_batches` without
  its reset is killed by the status reset check, in test mode only, since no
  functional reading shows it (`tests/mutants/README.rst`, `make l64-mutants`).
  Both levels of every release are above the specification's bars.
* The timing models are pessimistic on outputs by the clock reconvergence
  credit that a model cannot carry, up to 136 ps at the slow corner
  (integration notes, section 6.1).
* The abstracts have not been used in a chip-level placement or route. The
  partition's inside in the merged GDS is compared with the joined netlist in
  two parts (its own LVS, and `make check-joined` against its DEF).
* Glitch power is not counted, since sign-off's activity comes from a run
  without cell delays.

## Targets and results

Each figure names its run record in [runs/](runs/). Release 2.0's come from run
r15 on commit 5c89164, which rebuilt releases 1.0 to 2.0 from a clean checkout
and ran the own checks, the views and sign-off on them (earlier releases'
figures are in r11 to r13). Release 2.0 meets every target but the testbench
time and the first estimate of placed cells. Release 3.0's come from run r16 on commit
77e8734, in the working build and from a clean checkout, and it is held to its
locked limits (`signoff/*_l64.limits.toml`), the 48-lag bars with a die of at
most 5,000,000 um2. It meets every target but the testbench time. Cell counts and utilization count spare cells apart.

| Target | Specification | Release 2.0, LAGS = 48, commit 5c89164 | Release 3.0, LAGS = 64, commit 77e8734 |
|---|---|---|---|
| Power, partition | at most 52.7 mW (rounds window) and 41.2 mW (dump window), release 1.2's workload, windows, corner and parasitics | 42.22 mW and 29.95 mW (r15) | 62.86 mW and 32.25 mW, no goal of its own; 0.982 mW a lag against 0.880 (r16) |
| Power, top's own cells | at most 8.03 and 8.16 mW, 10% below release 1.2 | 3.81 mW and 4.76 mW, and 3.86 and 5.15 mW with the top's SRAMs (r15) | 3.76 mW and 5.01 mW, and 3.81 and 5.70 mW with the top's SRAMs, no goal of its own (r16) |
| Clock gating | each gate's share of clock edges in both windows within the specification's table (section 14.4) | 279 gates in 83 rows pass, and the selftest fails a lane shadow gate held open (r15) | 303 gates in 83 rows of the table at 64 lags (section 15.8) pass, and the selftest fails a lane shadow gate held open (r16) |
| Start after a stop with sample_clk stopped | a start waits until the sample side has seen the stop, at most two sample periods and 4 cycles after sample_clk returns (section 6.5) | 10 of 10 stale_enable cases pass in release 2.0's bench (r15) | 10 of 10 stale_enable cases pass at 64 lags (r16) |
| Stop and power-down without batches | stop within 1,024 cycles of the request, `ctl_stopped` within 1,088 cycles, power-down completes with sample_clk stopped | power, stops and stale_enable runs pass (r15) | the same bounds at 64 lags (section 15.6); power, stops and stale_enable runs pass (r16) |
| Setup and hold, every mode and corner | 115 MHz, no negative hold slack | sign-off setup slack +0.067 ns (partition, the test-mode reset in shift mode, +0.682 ns in func), +0.718 ns (top, func), hold +0.068 ns (partition) and +0.072 ns (top), both into an SRAM at the fast corner (r15) | setup +0.410 ns (partition, the test-mode reset in shift mode, +0.779 ns in func), +0.613 ns (top), hold +0.038 ns (partition, into a delay line in shift) and +0.066 ns (top) (r16) |
| Flat timing across both routed levels | no negative slack in func, aon, shift at slow, typical, fast | 36 of 36 clock and corner rows pass, paths through the partition pins included (r15) | 36 of 36 rows pass (r16) |
| Cycles per sample | at most 8.2 | 8.05 (r15, workload run) | 8.07 (r16, workload run) |
| Testbench | the runs pass, under 40 s together | 9 of 9 pass in release 2.0's sign-off bench in 92 to 105 s, time missed (r15) | 9 of 9 pass at 64 lags in 126.8 s (97.4 s for release 2.0 in the same conditions), time missed (r16) |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.4% of branches, top 99.2% and 98.8% (r15) | partition 100% of lines, 99.25% of branches, top 99.24% and 98.64% (r16) |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 18 of 20, top 27 of 30 and 17 of 20, every survivor settled in `tests/mutants/` (r15) | partition 30 of 30 and 18 of 20, top 28 of 30 and 17 of 20, every survivor settled by `make l64-mutants` (r16) |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean on release 2.0's RTL (r15) | 8 of 8 resets clean on release 3.0's RTL (r16) |
| Scan shift | every chain shifts, chains within their domains | 10 of 10 chains, length and order, final netlists, 11,690 flops, gates open in shift (r15) | 10 of 10 chains, final netlists, 12,778 flops (r16) |
| Final-netlist power cycle | switched outputs unknown while off, no block output or always-on flop unknown, two epochs matching the model after reload | PASS all 14 checks, R3, R7 and R8 (r15) | PASS all 14 checks (r16) |
| Placed cells | estimate about 31,000, corrected to about 61,000 (section 5.6) | 64,338 routed function cells (50,844 partition, 13,494 top) and 3,562 spare cells (2,686 and 876), estimate not met, corrected size met (r15) | 72,695 routed function cells (59,322 partition, 13,373 top) and 3,597 spare cells (2,721 and 876) (r16) |
| Synthesized cells | at most 81,000 and 12,000 | 40,530 partition, 9,953 top, macros aside (r15) | 47,962 partition, 9,923 top, macros aside (r16) |
| Utilization, die area | 52%, die at most 4,400,000 um2 | 52.93% of the core for the function's cells, 54.45% with the spares, die 4,352,355 um2 (r15) | 51.76% of the core for the function's cells, 53.18% with the spares, die 4,716,549 um2 against the goal of 5,000,000 um2 (r16) |
| Outline, pins, supply taps, floorplan | release 1.2's, so that the chip's floorplan does not change, and the plan's pin sides, macro orientation, layers and scan chains | both abstracts equal release 1.2's in outline, pins and taps (`make lp-abstract-check`), the rest met at both levels (r15) | an outline of its own at 52% and 2:1 (section 15.3), pins on the same sides, six VDD_SW, six VSS and four VDD_AO taps, the floorplan check passes on the placed partition (r16) |
| Spare cells | groups in both domains, kinds from the logic's mix (section 10.5) | 82 groups on VDD_SW, 25 on VDD_AO, placed with the layout, `make check-spares` passes on both levels (r15) | 83 groups on VDD_SW, 25 on VDD_AO, `make check-spares` passes on both levels (r16) |
| Crossing of release 1.2 | a short wire to the enable's synchronizer | first stage 3.8 um from its source, net 108 um (r15) | the synchronizer placed beside its source, as in release 2.0 (r16) |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns, every corner | flat over all clk sinks, gated branches and SRAMs included, at most 2.418 ns and 0.344 ns (slow), 1.529 ns and 0.225 ns (typical), 1.024 ns and 0.161 ns (fast) (r15) | at most 2.514 ns and 0.463 ns (slow), 1.563 ns and 0.269 ns (typical), 1.022 ns and 0.152 ns (fast) (r16) |
| Routing, antennas | no violation, no marker of the stricter deck across the partition edge | 0 router markers, 0 antenna violations, both levels, and 0 markers of the stricter deck on the top's GDS (r15) | 0 router markers, 0 antenna violations, 0 markers of the stricter deck (r16) |
| The kit's extra DRC rules | no marker | partition drc PASS, 3 of 3 items (5,103 s), top drc PASS, 3 of 3 items (1,726 s), from `signoff/*_lp.extra_rules.toml` (r15, working build of the same layouts) | partition drc PASS, 3 of 3 items (5,785 s), top drc PASS, 3 of 3 items (1,254 s), from `signoff/*_l64.extra_rules.toml` (r16, working build of the same layouts) |
| Static IR drop | at most 0.8% on every rail, both windows | partition 0.315% on VDD_SW and 0.306% on VSS (rounds), 0.239% and 0.223% (dump), top 0.090% VDD_SW, 0.033% VDD_AO, 0.099% VSS (rounds), 0.090%, 0.037% and 0.105% (dump) (r15) | partition 0.471% on VDD_SW and 0.452% on VSS (rounds), 0.248% and 0.243% (dump), top 0.121% VDD_SW, 0.044% VDD_AO, 0.152% VSS (rounds), 0.121%, 0.058% and 0.161% (dump) (r16) |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC per mode and corner, UPF, read back | all rebuilt by `make lp-checks`, `make check-views` passes, the timing models and constraints within 30 ps of flat timing at each corner (r15) | all built by `make l64-checks` into `build/l64/views/`, `make check-views` passes (r16) |
| Sign-off, partition | SIGNOFF PASS | `corr_sw_lp` SIGNOFF PASS, 30 checks, equivalence, DRC, LVS, the power goal and the record included, release run SIGNOFF PASS, 30 checks (19 min 30 s) (r15) | `corr_sw_l64` SIGNOFF PASS, 28 checks, with the record (r16) |
| Sign-off, top | SIGNOFF PASS | `velour_corr_lp` SIGNOFF PASS, 31 checks, equivalence, DRC, LVS, the partition's level, the goals and the record included, release run SIGNOFF PASS, 31 checks (11 min 51 s) (r15) | `velour_corr_l64` SIGNOFF PASS, 30 checks, the partition's level, the die goal and the record included (r16) |

## Hand-off

`make lp-checks` writes the views of release 2.0 that chip integration takes
into `build/lp/views/` from its final databases, and `make l64-checks` those of
release 3.0 into `build/l64/views/`, each with a MANIFEST of checksums and the
commit. The integration notes, sections 2 and 10, list them and give the
supplies, sequences, clocks, budgets and scan chains in full. `make
check-views` reads them back. The abstract and the timing models load, their
supply pins match the power intent, their signal pins match the netlist, the
taps lie on the sign-off source points, every cell's supply pins are connected,
every name of the power intent resolves in the final netlist, each module of
the joined netlist matches its level's final DEF, the constraints match the
committed budgets, and each timing model's and constraint file's port slack
agrees with flat timing within 30 ps at its corner. `make check-views-selftest`
fails each on a bad input, views with VDD_SW left out among them.

## Tools

The project needs `signoff`, the sign-off command, configured in
[signoff/](signoff/). Only a run that ends SIGNOFF PASS signs off a level or a
release. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are given in [tools/](tools/README.rst), which
also holds the synthesis script and the equivalence job. Open tools draw the
pictures (OpenROAD).

## Test

    make ci

runs what continuous integration runs: the sign-off command's lock, design,
testbench and coverage checks on both levels with the top's mutants, the
partition through global placement with its checks and the equivalence of its
placed netlist, the early sign-off of both levels, the four-state reset check,
the failing cases of the floorplan and reset checks, for release 2.0 its
testbench and coverage, the gating check and the status reset check, each
with its selftest, and for release 3.0 its testbench and coverage at 64 lags,
the gating check against its own table with its selftest, the status reset
check, and its partition through placement with the placement and floorplan
checks. `.ci/run` installs what is missing and calls it.

`make status-reset-check` reads the status counters over APB after each reset
of the interface and before the next start, in functional mode and again with
test_mode high, and holds them to the interface's values. It runs on release
2.0's sources, `make l64-status-reset-check` on release 3.0's, and `make
status-reset-check-selftest` must see it fail on BATCHES with the sequencer's
count left without its reset.

`make signoff` rebuilds every release from a clean checkout and runs the
project's own checks and the hand-off views of each, the sign-off command on
the partition and then on the top of each, the dump-window runs and the power
breakdown. It took 166 min 37 s with releases 1.0 to 3.0 (run r16). The release notes
give each release's part of it and its other entry points, and `make l64-run
TARGET=...` runs any stage or check on release 3.0.
