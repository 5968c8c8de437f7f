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

Two products are current. Release 2.3 has LAGS = 48 and release 3.3 is its
64-lag derivative on an outline of its own. They are releases 2.2 and 3.2
with the top's TopMetal2 ground straps 5 um from the always-on straps, as
the kit's rule TM2.bR asks (run r20). Releases 2.2 and 3.2 are releases 2.0
and 3.0 with the RTL faults of releases 2.0 and 2.1 mended, as seven more patches
in [eco/](eco/) that both products take: 06 and 09 mend the RTL
(power-down, reads cut by `rst_n`, STATUS.running, the partition's checks
under presetn, the length in force across presetn, and the reset crossings
of the register file and the bridges), 07, 10 and 12 add a test of each
fault that a simulation can meet to the testbench, 11 a test of a snapshot
read that follows a cut one, and 08 holds sample 0 to its edge. `make
lp-final` builds release 2.3 into `build/lp/` and `make l64-final` release
3.3 into `build/l64/` (run r20).

<img src="runs/velour_corr_3_2_gates.png" width="420" alt="Release 3.2's routed block velour_corr with the partition u_sw, the top's clock gates and its spare cells">

Release 3.2's routed block (run r18), clock gates magenta, spare cells green;
release 3.3 differs from it only in the TopMetal2 ground straps and one hold
buffer. Below, the top's TopMetal1 (white) and TopMetal2 (orange) at the
partition's east edge, x = 2,290 to 2,410 um and y = 55 to 155 um, in
release 2.2 (left, 2 um between each pair) and release 2.3 (right, 5 um),
drawn by `make strap-image` (run r20).

<img src="runs/velour_corr_2_2_straps.png" width="300" alt="Release 2.2's TopMetal2 pairs 2 um apart"> <img src="runs/velour_corr_2_3_straps.png" width="300" alt="Release 2.3's TopMetal2 pairs 5 um apart">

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

From a clean checkout of a3ef535 with an empty build folder, `make signoff`
(run r20) built releases 2.3 and 3.3, ran the project's own checks on both
(scan shift through all ten chains, the four-state reset check, the
final-netlist power cycle held to sample 0's edge and its selftest, flat
timing in every mode and corner, the flat clock tree, strict antennas across
the partition edge, the spare cells, the reset sources and reset crossings,
the gating, status reset and power-wait checks, the hand-off views with
their read-back), and the sign-off command with the record on the four
configurations: `corr_sw_lp`, `corr_sw_l64`, `velour_corr_lp` and
`velour_corr_l64` ended SIGNOFF PASS (28, 27, 29 and 29 checks; the lock
was not compared in these runs). The make then ran the dump-window runs,
the power breakdowns and the abstract comparison, and passed whole
(127 min, exit 0). The release runs (`--release`) on the same build,
with the lock compared, ended SIGNOFF PASS on all four configurations (30,
29, 31 and 31 checks). Releases 2.3 and 3.3 are therefore releases
by the release notes' definition, at commit a3ef535.

Releases 2.2 and 3.2 break the kit's rule TM2.bR at the top (25 and 26
gaps between TopMetal2 straps, known issues in the release notes, section
7.4), which the sign-off DRC's form of the rule does not flag. Releases 2.3
and 3.3 keep 5 um between the straps of each pair, the own rule
`scripts/topmetal2_wide_space.drc` stands in for the kit's form in the
tops' sign-off DRC and passes on both (run r20), and `make
topmetal2-space-selftest` sees it flag small bad layouts. Taps, pins,
outline and the partitions' layouts are unchanged.

The three faults of releases 2.1 and 3.1 are mended in both
products; the first two have tests that fail on releases 2.1 and 3.1, and
the reset crossing check fails on their tops (run r18, sections 1 and 2).
The test of the second also meets the clamp cut on the current products,
and a snapshot read that follows one cut by `rst_n` is tested (run r19).

`make signoff` builds and signs off releases 2.3 and 3.3 alone. Releases 1.0
to 2.0 and 3.0, with the ECO scripts of releases 1.1 and 1.2 (`flow/eco*.tcl`,
`flow/eco*.mk`, `eco/03_enable_seen.tcl`), stay in the tree outside the build
and CI; `make signoff` at commit 77e8734 rebuilds and signs them off (run
r16), at commit 633c8cc releases 2.1 and 3.1 (run r17), and at commit
eb808dd releases 2.2 and 3.2 (run r19).

Open (the release notes give the open items of earlier releases):

* Mutants: release 3.3's top caught 26 of 30 mutants (86.7%) in both runs
  of r20, one above the bar of 85%. Its mutant 1 (the delay line's
  output load held at 1, which the gating check kills outside the bench)
  was proved equivalent by the sign-off command in r18's release run and
  survived in r18's record run and both runs of r19 and r20, all on a
  loaded machine, so the top's margin at 64 lags rests on one mutant
  (`tests/mutants/README.rst`).
* bench_time: the testbench takes 106 s for release 2.3's nine runs and
  126 s for release 3.3's in the tops' record runs of r20 on a loaded
  machine (96 s and 109 s alone in r19), against the 40 s that the sign-off bench
  asks for. It is listed with its figures in
  [signoff/pending](signoff/pending), and run r10 gives the cause.
* Of the other surviving mutants, three are proved equivalent in functional
  operation only and one rests on its reason. `sts_batches` without its
  reset is killed by the status reset check, in test mode only, since no
  functional reading shows it (`tests/mutants/README.rst`, `make
  l64-mutants`).
* Faults 4 of release 2.0 and 2 of release 2.1 (the partition's checks under
  presetn) show only through the RTL's assertions, which the testbench runs
  with; runs without assertions and gate-level runs cannot see them. The
  test of the length taken across presetn has always seen 7,980 taken: the
  paths where the request is dropped or an arm is taken with its new values
  have not run.
* The snapshot read check bounds the wait states from below at two, where
  the design takes four at least, so an answer one or two wait states early
  would pass it.
* The reset crossing check's `unread` exemption of the bridges' read words
  rests on the timing argument of the specification, section 7.2, which the
  check does not prove; its scope is the register file, the bridges, the
  steering and the timebase (run r18, section 2).
* The partition's timing views read their constraints before the wires
  (run r17, section 5).
* The timing models are pessimistic on outputs by the clock reconvergence
  credit that a model cannot carry, up to 136 ps at the slow corner
  (integration notes, section 6.1).
* The abstracts have not been used in a chip-level placement or route. The
  partition's inside in the merged GDS is compared with the joined netlist in
  two parts (its own LVS, and `make check-joined` against its DEF).
* Glitch power is not counted, since sign-off's activity comes from a run
  without cell delays.
* The sign-off DRC runs the kit's rule TM2.bR in a form that flagged none of
  the 25 and 26 gaps of releases 2.2 and 3.2; the own rule
  `scripts/topmetal2_wide_space.drc` stands in for it at the tops. The
  kit's other recommended rules run only in the kit's form, and none was
  checked for the same blindness. The GDS files of releases 1.0 to 3.1,
  whose tops have the same 2 um pairs, were not checked with the own rule
  (run r20, section 4).

## Targets and results

Each figure names its run record in [runs/](runs/). The figures marked r20
come from `make signoff` on a clean checkout of a3ef535 and its release
runs, on releases 2.3 and 3.3. Those marked r17, r18 or r19 were taken on
the earlier releases whose cells and signal wires releases 2.3 and 3.3 keep
(but for one hold buffer at 64 lags); each of their checks ran again in r20
and passed. The partitions' netlists and layouts are those of releases 2.0
and 3.0. Release 3.3 is held to its
locked limits (`signoff/*_l64.limits.toml`), the 48-lag bars with a die of
at most 5,000,000 um2. Earlier releases' figures are in r11 to r17.

| Target | Specification | Release 2.3, LAGS = 48 | Release 3.3, LAGS = 64 |
|---|---|---|---|
| Power, partition | at most 52.7 mW (rounds window) and 41.2 mW (dump window), release 1.2's workload, windows, corner and parasitics | 42.22 mW and 29.95 mW (r18, r20) | 62.86 mW and 32.25 mW, no goal of its own (r18, r20) |
| Power, top's own cells | at most 8.03 and 8.16 mW, 10% below release 1.2 | 3.94 mW and 4.88 mW (r20) | no goal of its own; the top's whole power 66.74 mW and 68.64 mW, macros and partition included (r20) |
| Clock gating | each gate's share of clock edges in both windows within the specification's table (section 14.4) | 279 gates in 83 rows pass, and the selftest fails a lane shadow gate held open (r17's figures; the check passed again in r18 and r20) | 303 gates in 83 rows of the table at 64 lags (section 15.8) pass (r17's figures; the check passed again in r18 and r20) |
| Faults of releases 2.0 and 3.0 | the rules of the specification, sections 6.1, 7.2, 7.3, 8.3 to 8.5, and the interface, sections 4 to 7 and 10 | the four tests of patch 07 pass, and each fails on release 2.0; the reset sources of 2,008 registers as section 7.2 gives them (r17's figures; the check passed again in r18 and r20) | the same at 64 lags, and each test fails on release 3.0 (r17's figures; the check passed again in r18 and r20) |
| Faults of releases 2.1 and 3.1 | the rules of the specification, sections 7.2 and 7.3, and the interface, section 10 | the two tests of patch 10 pass, and each fails on release 2.1; the reset crossing check passes (2,147 registers, 0 findings) and fails on release 2.1's top (852 findings) (r18); the second test meets the clamp cut on release 2.2 too, and a copy without the check's cut terms fails it (r19) | the same at 64 lags, each test fails on release 3.1 (r18), the clamp cut met (r19) |
| Sample 0 | on the second rising edge of sample_clk after the enable rises (section 6.1) | every start of the nine runs on that edge, and the bench fails a copy with sample 0 one edge late and one early (r17's figures; the check passed again in r18 and r20) | every start on that edge (r17's figures; the check passed again in r18 and r20) |
| Start after a stop with sample_clk stopped | a start waits until the sample side has seen the stop, at most two sample periods and 4 cycles after sample_clk returns (section 6.5) | 10 of 10 stale_enable cases pass (r17's figures; the check passed again in r18 and r20) | 10 of 10 at 64 lags (r17's figures; the check passed again in r18 and r20) |
| Stop and power-down without batches | stop within 1,024 cycles of the request, `ctl_stopped` within 1,088 cycles, power-down completes with sample_clk stopped | power, stops and stale_enable runs pass (r17's figures; the check passed again in r18 and r20) | the same bounds at 64 lags; the runs pass (r17's figures; the check passed again in r18 and r20) |
| Setup and hold, every mode and corner | 115 MHz, no negative hold slack | setup +0.067 ns (partition, shift mode, +0.682 ns in func), +0.811 ns (top), hold +0.067 ns (partition) and +0.071 ns (top) (r20) | setup +0.410 ns (partition, shift, +0.779 ns in func), +1.166 ns (top), hold +0.038 ns (partition) and +0.071 ns (top) (r20) |
| Flat timing across both routed levels | no negative slack in func, aon, shift at slow, typical, fast | 36 of 36 clock and corner rows pass (r17's figures; the check passed again in r18 and r20) | 36 of 36 rows pass (r17's figures; the check passed again in r18 and r20) |
| Cycles per sample | at most 8.2 | 8.05 (r17, workload run) | 8.07 (r17, workload run) |
| Testbench | the runs pass, under 40 s together | 9 of 9 pass in 106 s on a loaded machine (r20), 96 s alone (r19), time missed | 9 of 9 pass at 64 lags in 126 s (r20) and 109 s alone (r19), time missed |
| Coverage | 90% of lines and branches | partition 100% of lines, 99.44% of branches, top 99.52% and 98.89% (r20) | partition 100% and 99.26%, top 99.52% and 98.78% (r20) |
| Mutants | 85% of all, 70% of control | partition 30 of 30 and 18 of 20, top 27 of 30 and 16 of 20, mutant 9 caught by the resets run (r20) | partition the same; top 26 of 30 and 16 of 20 (r20) |
| Four-state reset check | no control output unknown after any reset | 8 of 8 resets clean (r17's figures; the check passed again in r18 and r20) | 8 of 8 resets clean (r17's figures; the check passed again in r18 and r20) |
| Scan shift | every chain shifts, chains within their domains | 10 of 10 chains, length and order, final netlists (r17's figures; the check passed again in r18 and r20) | 10 of 10 chains (r17's figures; the check passed again in r18 and r20) |
| Final-netlist power cycle | switched outputs unknown while off, no block output or always-on flop unknown, two epochs matching the model after reload | PASS all 15 checks, sample 0 on its edge at both starts, and the bench fails copies with sample 0 one edge early and late (r18; passed again in r20) | the same (r18; passed again in r20) |
| Placed cells | estimate about 31,000, corrected to about 61,000 (section 5.6) | 53,530 in the partition (r15's layout) and 14,619 at the top, spare cells included, estimate not met, corrected size met (r18) | 62,043 and 14,398, spare cells included (r20) |
| Synthesized cells | at most 81,000 and 12,000 | 40,530 partition, 10,047 top, macros aside (r18, r20) | 47,962 partition, 10,037 top (r18, r20) |
| Utilization, die area | 52%, die at most 4,400,000 um2 | release 2.0's outline, die 4,352,355 um2 (r17's figures; the check passed again in r18 and r20) | release 3.0's outline, die 4,716,549 um2 against the goal of 5,000,000 um2 (r17's figures; the check passed again in r18 and r20) |
| Outline, pins, supply taps, floorplan | those of the released abstracts, so that the chip's floorplan does not change | both abstracts equal release 2.0's shapes in outline, pins and taps (`make lp-abstract-check`) (r17's figures; the check passed again in r18 and r20) | release 3.0's outline, pins and taps, the floorplan check passes on the placed partition (r17's figures; the check passed again in r18 and r20) |
| Spare cells | groups in both domains, kinds from the logic's mix (section 10.5) | `make check-spares` passes on both levels, and its selftest fails every planted fault (r17's figures; the check passed again in r18 and r20) | `make check-spares` passes on both levels (r17's figures; the check passed again in r18 and r20) |
| Clock insertion, skew | at most 3.0 ns, 0.6 ns, every corner | flat over all clk sinks at most 2.373 ns and 0.309 ns (slow), 1.486 ns and 0.192 ns (typical), 0.996 ns and 0.142 ns (fast) (r17's figures; the check passed again in r18 and r20) | at most 2.447 ns and 0.397 ns (slow), 1.510 ns and 0.215 ns (typical), 0.988 ns and 0.118 ns (fast) (r17's figures; the check passed again in r18 and r20) |
| Routing, antennas | no violation, no marker of the stricter deck across the partition edge | 0 router markers, 0 antenna violations, both levels, 0 markers of the stricter deck on the top's GDS (r17's figures; the check passed again in r18 and r20) | 0 router markers, 0 antenna violations, 0 markers of the stricter deck (r17's figures; the check passed again in r18 and r20) |
| The kit's extra DRC rules | no marker | partition: r15's run of the same layout; top: 3 of 3 items pass on release 2.3's top (r20) | partition: r16's run; top: 3 of 3 items pass on release 3.3's top (r20) |
| TopMetal2 space beside a wide line (the kit's TM2.bR) | 5 um beside a line wider than 5 um over a parallel run of more than 50 um | top: own rule in the sign-off DRC passes (releases 2.2 and 2.3: 25 gaps and none); the partition has no TopMetal2 (r20) | top: passes (releases 3.2 and 3.3: 26 gaps and none) (r20) |
| Static IR drop | at most 0.8% on every rail, both windows | partition 0.315% (rounds, r17's layout) and 0.239% (dump), top at most 0.101% (rounds) and 0.107% (dump) (r20) | partition 0.471% (rounds, r17) and 0.248% (dump), top at most 0.149% (rounds) and 0.159% (dump) (r20) |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC per mode and corner, UPF, read back | all built by `make lp-checks`, `make check-views` passes, the hand-off SDC equal to flat timing at every port group and corner, the timing models within 30 ps (r17's figures; the check passed again in r18 and r20) | all built by `make l64-checks`, `make check-views` passes (r17's figures; the check passed again in r18 and r20) |
| Sign-off, partition | SIGNOFF PASS | `corr_sw_lp` SIGNOFF PASS, 28 checks with the record (lock not compared) and 30 in the release run (r20) | `corr_sw_l64` SIGNOFF PASS, 27 checks with the record and 29 in the release run (r20) |
| Sign-off, top | SIGNOFF PASS | `velour_corr_lp` SIGNOFF PASS, 29 checks with the record (lock not compared) and 31 in the release run, the partition's level and the power goals included (r20) | `velour_corr_l64` SIGNOFF PASS, 29 checks with the record and 31 in the release run (r20) |

## Hand-off

`make lp-checks` writes the views of release 2.3 that chip integration takes
into `build/lp/views/` from its final databases, and `make l64-checks` those of
release 3.3 into `build/l64/views/`, each with a MANIFEST of checksums and the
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
testbench and coverage checks on both levels of release 1.0's sources with the
top's mutants, the partition through global placement with its checks and the
equivalence of its placed netlist, the early sign-off of both levels, the
four-state reset check, the failing cases of the floorplan and reset checks,
the bad and clean layouts of the own TopMetal2 rule,
release 1.1's patched sources with their testbench, then for release 2.3 its
testbench and coverage, the gating check and the status reset check, each with
its selftest, the bench on copies with sample 0 moved one edge, the four-state
reset check and the power wait check on their surviving mutants, and for
release 3.3 its testbench and coverage at 64 lags, the gating check against
its own table with its selftest, the status reset check, and its partition
through placement with the placement and floorplan checks. `.ci/run` installs
what is missing and calls it.

`make status-reset-check` reads the status counters over APB after each reset
of the interface and before the next start, in functional mode and again with
test_mode high, and holds them to the interface's values. It runs on release
2.3's sources, `make l64-status-reset-check` on release 3.3's, and `make
status-reset-check-selftest` must see it fail on BATCHES with the sequencer's
count left without its reset.

`make signoff` rebuilds releases 2.3 and 3.3 from a clean checkout and runs the
project's own checks and the hand-off views of each, the sign-off command on
the partition and then on the top of each, the dump-window runs, the power
breakdowns and the abstract comparison (run r20). The release notes give each
release's part of it and its other entry points, and `make lp-run TARGET=...`
and `make l64-run TARGET=...` run any stage or check on releases 2.3 and 3.3.