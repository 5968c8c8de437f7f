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

The first mutant check (working tree of 038a33a) passed its bars with 27 of
30 mutants over all modules caught (bar 26) and 16 of 20 in control logic
(bar 14). Its seven survivors got better tests: GPS PRNs 19 to 21 on
channels 5 to 7 at short delays, a power-up with the sample clock stopped,
a batch-buffer overflow, a snapshot read cut by ``rst_n``, every channel's
CH_CFG written and read back as both systems, and one channel left unarmed
every fourth steering epoch.

The check in the continuous-integration run of commit 8c1478c (a clean
clone, ``make ci``) caught 27 of 30 over all modules and all 20 in control
logic, in 534 s with 8 cores. Three survivors remain:

* The delay line's load of channel 7's read register stuck at 1. The SRAM
  model changes its output only on a read, and the delay line never reads
  while writing, so loading in every cycle reloads the same word. The
  mutant behaves exactly like the design and no test can catch it.
* Incoherent buffer 0's read enable stuck at 1. Not analysed yet.
* Bit 19 of the epoch down-counter's decrement stuck at 0. It shows only
  with EPOCH_CYCLES above 2^19 (4.6 ms epochs), which no run within the
  time budget simulates. Not caught yet.

In that run the eight testbench runs took 92 s of checking (110 s of
simulation under the machine's load) and the whole CI run took about 10
minutes.
