======================================
r05 Top level: gated register banks
======================================

r02 left the top above its synthesis ceiling (14,289 cells against 12,000)
and two of its flops on no scan chain. This run re-synthesized and re-placed
both levels from the RTL of commit be4dae3 (``make place``, 4 threads).

1 Diagnosis
===========

Unit by unit, the register file held 6,931 cells for 1,528 registers, the
steering registers 1,216 for 376 and the stream queue 936 for 209: almost
all of it one enable multiplexer per flop, because the kit has no enable
flop. The two unchained flops were the always-on reset monitor on
sample_clk, for which the plan has no chain.

2 Changes
=========

Each APB register, each channel's steering pair and each stream queue entry
got a clock gate of its own, and the per-flop multiplexers went. The power
sequencer no longer watches the partition's sample-side reset on
sample_clk: the sample side is reset asynchronously while the partition
reset is asserted, so the sequencer waits 16 pclk cycles after the core
release before it opens the clamps. The epoch timebase now counts down to a
constant, since the gated register file had moved its compare path to
-1.02 ns in synthesis.

3 Before and after
==================

The top's figures changed as below; the partition's are those of r02.

=========================  ===========  ===========
Figure                     r02          r05
=========================  ===========  ===========
Synthesized cells          14,289       9,813
Registers                  3,173        3,173
Clock gates                0            76
Placed instances           16,290       11,720
Placed cell area (um2)     317,001      279,033
Utilization                49.9%        49.1%
Setup WNS at placement     +0.31 ns     +0.47 ns
Flops on a chain           3,171        3,173
=========================  ===========  ===========

Every floorplan and scan target of the project's check now passes at the
top too. The flat count of placed standard cells over both levels is about
56,650 (44,928 in the partition, 11,717 at the top), still far above the
31,000 of the specification.
