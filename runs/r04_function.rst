======================================================
r04 Testbench and mutants through the sign-off command
======================================================

The sign-off command's lock, design and testbench checks ran on both
levels, and its mutant check on the top, from commit 038a33a with LAGS 48
(``signoff run signoff/velour_corr.toml --only lock,design,bench`` and the
same for corr_sw, then ``--only mutants``).

1 Testbench
===========

All eight runs pass in the sign-off bench build (Verilator), at both levels
(the partition through the top's bench, as ``dut.u_sw``).

===========  ======  ==================================================
Run          Time    Checks
===========  ======  ==================================================
workload     6 s     8 channels, flight epoch, every lag against the
                     model, readout held over the next dump
steering     42 s    strobe phases 0 to 299 (262 included), every packet
                     against the model, smallest and largest delays
resets       4 s     each reset alone mid-traffic, access right after
power        3 s     clamps with VDD_SW off, reload, delays 32 and 4,000
stops        9 s     stop and power-down in every slot around a dump
saturation   4 s     INCOH_EPOCHS 2, 32-bit saturation and its flag
apb          5 s     every PSLVERR case, contention
stream       3 s     backpressure, overrun and dropped sum
===========  ======  ==================================================

The figures are bench_sample_cycles 8.04 (goal at most 8.2) and the power
window 3,001,600 to 3,012,900 ns over the dump-and-readout overlap. The
runs take about 71 s together, over the 40 s that the sign-off bench asks
for, because the steering run needs 300 strobes of at least 7,000 cycles.

An earlier bench build took about 5 minutes to compile and 150 s to run:
the APB tasks were expanded at hundreds of call sites and the model used
queues in its inner loop. One driver process and fixed arrays brought that
to about 65 s and 76 s. Sharing the lanes' clock gates among eight lanes
(r01's change) halved the workload run again.

2 Mutants
=========

The mutant check passes: 27 of 30 mutants over all modules caught (bar 26)
and 16 of 20 in control logic (bar 14), in 492 s with 10 cores. The seven
survivors are in the delay line's channel-7 load, channel 5's PRN bit 4, the
partition's sample-side reset release, the batch buffer's first-batch flag,
a cancelled snapshot read, the lost-flag base of the incoherent sum, and
channel CH_CFG decoding; each gets a better test.
