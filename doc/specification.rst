==========================
Velour-CORR Specification
==========================

1 Design
========

Velour-CORR is the partial-interferometric GNSS reflectometry correlator of a
spaceborne altimetry receiver. It takes 2-bit I/Q reflected samples at
12.276 Msps, correlates them against open-loop replicas of eight satellites
(GPS C/A or Galileo E1-B and E1-C with a BOC(1,1) subcarrier), and streams
incoherent power waveforms of LAGS lags per channel over a 32-bit AXI4-Stream
port. Delay and Doppler are steered for each channel at every epoch (1 ms in
flight). The block runs on a 115 MHz core clock in IHP SG13G2 and sits on the
chip between the ADC interface and the processor subsystem.

A batch is 32 samples. The correlator array has LAGS lag lanes with 16-bit I
and Q accumulators, and correlates one batch of one channel in a 32-cycle
slot, so a sample costs 8 core cycles against the 9.37 cycles between two
samples.
At each epoch the power I² + Q² of every lag is added into a 32-bit
incoherent waveform, and a finished sum of INCOH_EPOCHS epochs leaves as one
stream packet.

The block has two supply domains. The switched domain (VDD_SW) is the
hardened partition ``corr_sw`` and is removed by the chip regulator over land
and in eclipse. The always-on domain (VDD_AO) holds the APB register file,
the epoch timebase, the power sequencer, the isolation clamps, the two
incoherent buffers and the stream, which keep working while VDD_SW is off.

The main figures are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Technology                         IHP SG13G2, 1.08 V, 125 C slow corner
Core clock ``clk``                 115 MHz (8.695 ns)
Sample clock ``sample_clk``        12.276 MHz, asynchronous
APB clock ``pclk``                 50 MHz, asynchronous
Channels                           8
Lag lanes LAGS                     48 (48 to 64 accepted, even)
Sample format                      2-bit I and 2-bit Q, {sign, magnitude}
Batch                              32 samples
Epoch                              115,000 core cycles (1 ms), shorter for test
Core cycles per sample             8.04 at flight epoch length (goal ≤ 8.2)
Waveform word                      32 bits, saturating
Host interface                     APB4, 32-bit, 12-bit address
Waveform output                    AXI4-Stream, 32-bit
Memories                           14 SRAMs (12 switched, 2 always-on)
Size                               About 61,000 placed cells, corrected
                                   from the estimate of 31,000 (section 5.6)
=================================  ==========================================

The ports, the register map and the stream format are specified in the
Velour-CORR Interface.

2 Function
==========

This section defines the output bit for bit. The reference model implements
exactly these rules.

2.1 Samples
-----------

A sample is a pair (sI, sQ). Each component is 2 bits {sign, magnitude} with
the value (sign ? -1 : +1) × (magnitude ? 3 : 1). After a start the sample
index n counts every sample taken by ``sample_clk`` from sample 0, which is
defined in section 6.1. Batch b holds samples 32b to 32b + 31, and its stamp
is b. Stamps count batches since the start, lost batches included.

Batches are lost only when the input outruns the correlator, which the sizes
of section 5 rule out in operation. The correlator then goes on with the next
batch as if it followed the last one it correlated, so a sum whose stream
header flags lost samples is outside the definition of this section.

2.2 Replica
-----------

Each channel c produces one composite replica value r_c[n] in {-1, 0, +1} per
sample.

The code NCO phase is {chip[11:0], frac[31:0]}. At n = 0, chip is
CODE_PHASE[31:20] and frac is {CODE_PHASE[19:0], 12'h000}. The replica of
sample n is formed from the phase at n. Then CODE_RATE is added to frac
(32 bits) and a carry advances chip by one. The chip wraps to 0 after the
code length minus one (1,022 for GPS, 4,091 for Galileo). CODE_RATE is at
most 0.25 chip per sample, so the chip never advances by more than one.

For GPS C/A (system 0), G1 and G2 are 10-stage registers loaded at n = 0 from
CA_STATE (G1 from bits 9:0, G2 from bits 19:10, bit 0 being stage 1). The G1
feedback is s3 ⊕ s10 and the G2 feedback is s2 ⊕ s3 ⊕ s6 ⊕ s8 ⊕ s9 ⊕ s10.
Each chip advance shifts both registers, with the feedback entering stage 1.
The chip bit is G1.s10 ⊕ G2.s(t1) ⊕ G2.s(t2), where (t1, t2) is the phase
selector pair of PRN = CH_CFG[12:8] + 1 from the code phase assignment table
of IS-GPS-200 (Table 3-Ia). A bit of 1 gives r = -1 and a bit of 0 gives
r = +1. With G1 and G2 all ones the replica starts at chip 0 of the PRN code.

For Galileo E1 (system 1) the E1-B bit b is read from code store 0 and the
E1-C bit cc from code store 1, at row c × 64 + chip[11:6] and bit chip[5:0].
Bit 0 of a 64-bit row is the first chip of the row. The subcarrier is
sc = frac[31] ? -1 : +1 (sine-phased BOC(1,1)). The composite is r = 0 when
b equals cc, and otherwise r = sc × (b ? -1 : +1).

The carrier NCO phase theta has 32 bits. At n = 0 theta is CARR_PHASE.
Sample n uses theta, and then DOPPLER of the epoch that contains sample n is
added (signed, wrapping).

2.3 Carrier wipe-off
--------------------

The wipe-off uses the top three bits p = theta[31:29] and the table below.

=====  ===  ===  ===  ===  ===  ===  ===  ===
p      0    1    2    3    4    5    6    7
=====  ===  ===  ===  ===  ===  ===  ===  ===
cos_t  2    1    -1   -2   -2   -1   1    2
sin_t  1    2    2    1    -1   -2   -2   -1
=====  ===  ===  ===  ===  ===  ===  ===  ===

The wiped sample is wI = sI × cos_t + sQ × sin_t and
wQ = sQ × cos_t - sI × sin_t. Both are 5-bit signed values, at most 9 in
magnitude.

2.4 Correlation
---------------

Epoch 0 after a start begins at batch 0. Each later epoch begins at the batch
that the first round after its strobe correlates, and that batch's stamp is
the epoch's stamp. Within an epoch, channel c uses one delay D (samples) and
one DOPPLER, the active steering values that it takes at its first batch of
the epoch (section 4.2).

For channel c, epoch e and lag k from 0 to LAGS - 1, I and Q start at 0 and
every sample n of the epoch is taken in increasing order:

* t = r_c[n - D - k] when n - D - k ≥ 0, otherwise t = 0,
* I = sat16(I + wI_c[n] × t) and Q = sat16(Q + wQ_c[n] × t).

sat16 saturates to -32,768 ... 32,767 at every step. The epoch's power of the
lag is I × I + Q × Q, an unsigned 32-bit value that never overflows.

2.5 Incoherent sum
------------------

A sum adds the powers of INCOH_EPOCHS consecutive epochs for every channel
and lag, saturating at 32'hFFFF_FFFF. Sums alternate between incoherent
buffers 0 and 1. A finished sum is streamed from its buffer while the next sum
builds in the other, in the packet format given in the Velour-CORR Interface,
section 8.

The first epoch after a start always begins a new sum, written without
reading. A stop, a power-down or any reset of the partition or of its sample
side discards the open sum (section 6.4). If the
buffer that a sum needs still holds a sum that has not been completely read
out when the sum's first dump word arrives, the whole new sum is dropped and
counted in DROPPED_SUMS, and the next sum tries the same buffer again.

2.6 Steering
------------

Software writes a channel's DELAY and DOPPLER staging registers and then sets
its ARM bit. At the next epoch strobe the always-on side copies every armed
channel's staging values into its active steering registers in one cycle and
clears those arm bits. The partition takes channel c's active values for
channel c's first batch of each new epoch and keeps them for the whole epoch.
The strobe that starts the correlator also commits, and every channel then
takes its active values for epoch 0.

3 Units and pipeline
====================

3.1 Units
---------

The block is built from the units below, in data-flow order.

====================  ======  ===============================================
Unit                  Domain  Function
====================  ======  ===============================================
``sample_fifo``       SW      Asynchronous FIFO from sample_clk to clk, 8
                              entries of 4 bits, Gray pointers
``batch_buffer``      SW      Ring of BATCH_SLOTS batches in flops. A round
                              starts when a full batch is present, and the
                              batch is replayed once in each slot
``replica_gen``       SW      Code and carrier NCO state of eight channels,
                              C/A Gold generator, E1-B and E1-C reader with
                              BOC(1,1), one 2-bit composite per cycle
``code_store``        SW      Two 512x64 SRAMs, E1-B and E1-C, 64 rows per
                              channel
``carrier_wipe``      SW      Rotation of each replayed sample by the slot's
                              carrier phase, one register stage
``delay_line``        SW      Eight 256x32 SRAMs, one per channel, 4,096
                              replica samples each
``replica_window``    SW      The delayed window of LAGS + 32 samples for the
                              lanes' replica chain and the next shadow taps
``lane_array``        SW      LAGS lanes, each with 16-bit I and Q
                              accumulators, a 32-bit shadow, a replica tap and
                              a shadow tap. The accumulate is a one-cycle
                              saturating loop
``coherent_store``    SW      Two 256x32 two-port SRAMs. Store 0 holds lags 0
                              to LAGS/2 - 1 of every channel, store 1 the rest
``dump_power``        SW      I² + Q² per lag at an epoch end, one lag every
                              second cycle
``corr_sequencer``    SW      Rounds, slots, epoch boundaries, steering
                              capture, config-port requests, status
``apb_regfile``       AO      APB4 registers, staging, crossings into clk
``power_sequencer``   AO      VDD_SW request, partition resets, clamp request
``epoch_timebase``    AO      Epoch counter and ``epoch_strobe``
``steering``          AO      Active delay and Doppler registers
``isolation``         AO      Clamps on every partition output
``incoherent_sum``    AO      Two 512x32 buffers, read-modify-write of powers
``stream_out``        AO      AXI4-Stream readout of finished sums
====================  ======  ===============================================

3.2 Rounds and slots
--------------------

A round correlates one batch for each of the eight channels, in eight slots
of 32 cycles. Slot s serves channel s. In each cycle of a slot the batch
buffer replays one sample, the carrier wipe-off rotates it by channel s's
carrier phase, the generator produces channel s's replica for the same
sample, and every lane accumulates the wiped sample times its replica tap.
A normal round takes 256 cycles.

A batch arrives every 32 × 115 / 12.276 = 299.77 core cycles. A normal round
therefore leaves 43.77 cycles per batch in hand, which the correlator spends
waiting for the next full batch or uses to catch up after a dump.

3.3 Shadow swap
---------------

Every lane holds one channel in its accumulators and the next or previous
channel in its shadow. At each exchange every lane swaps its accumulators and
its shadow in one cycle. Between two exchanges the shadows hold channel
s - 1's final sums, which are written back through port B of the two coherent
stores at one lane pair (two lags) a cycle, and they are reloaded with channel
s + 1's start values, read through port A at the same rate. The shadows form
chains that shift one pair a cycle, so the write-back leaves at one end and
the reload enters at the other. The swap uses all four store ports in every
busy cycle, and port A and port B never work on the same channel.

A slot of 32 cycles has only 31 clock edges between two exchanges, but at
LAGS = 64 all 32 lane pairs need a start value. The schedule is written for
that case at every LAGS. The last pair (lags LAGS/2 - 1 and LAGS - 1) is read
last and loaded straight from the store's read register into the accumulators
at the exchange edge, past its shadow. No 33rd cycle is needed.

The schedule of a normal slot is given below. The cycle t counts from the
cycle in which the generator is started for channel s, and the lane step
u = t - (GEN_LATENCY + 2) is 0 in the exchange cycle. A step at t is done by
the clock edge that ends cycle t. The figures are for GEN_LATENCY = 7 and
LAGS = 48, that is 24 lane pairs. Every step is a fixed offset from the cycle
that issues it, so the cycles move with GEN_LATENCY and LAGS. With fewer than
32 pairs the reloads start at u = 31 - LAGS/2 and the chains at
u = 33 - LAGS/2, and every step stays aligned to the end of the slot.

========  ========  =============================================================
t         u         Action in slot s
========  ========  =============================================================
0         -9        Generator started for channel s
1, 2                First round of an epoch only: config requests for channel
                    s + 1's DELAY and DOPPLER
6                   Slot 0 only: the batch is copied into the round register and
                    leaves the batch buffer
7         -2        Port A command for channel s + 1 (reload, dump or none).
                    Replica sample 0 of channel s and batch sample 0 enter the
                    wipe-off
8         -1        Every replica tap takes its shadow tap (channel s's window)
9         0         Exchange edge. The accumulators take their base plus sample
                    0's product, the base being the shadow (zero in the first
                    round of an epoch, the read register for lanes 23 and 47).
                    The shadow takes channel s - 1's final sums
10 to 40  1 to 31   Samples 1 to 31 accumulated
16 to 39  7 to 30   Port A reads, one lane pair a cycle: pairs 22 down to 0,
                    then pair 23 at u = 30
18 to 40  9 to 31   The shadow chains shift one pair a cycle toward pair 23,
                    pair 0 taking the port A read register
18 to 41  9 to 32   Channel s - 1's pairs captured from the end of the chain
                    into the port B registers, written one cycle later
41        32        Next exchange edge, where pair 23's start value is in the
                    read register (bypass)
========  ========  =============================================================

The next slot starts at t = 32, so the lanes' slot trails the sequencer's by
nine cycles.

3.4 Delay-line schedule
-----------------------

The delay lines are single-port and time-slotted. The generator writes
channel s's 32 new replica samples (two words of sixteen 2-bit samples,
sample n at bit 2 × (n mod 16)) into delay line s, and the window loader reads
seven words of delay line s + 1 in slot s. Seven words hold the window of
LAGS + 31 samples at any alignment (79 + 15 = 94 ≤ 112 samples at
LAGS = 48, and 110 at LAGS = 64). The window of batch b begins at sample
32b - D - (LAGS - 1), and its first word is the one that holds that sample. The accesses of slot s are
given below (GEN_LATENCY = 7).

===============  =============================================================
Cycle in slot s  Delay-line access
===============  =============================================================
7                Word 1 (samples 16 to 31) of channel s - 1 written to delay
                 line s - 1
12               Window of channel s + 1 requested (start and valid-from flag)
13 to 19         Seven read requests to delay line s + 1, SRAM cycles 14 to 20
16 to 22         Words enter the window register, zero where the word lies
                 before sample 0
23               Word 0 (samples 0 to 15) of channel s written to delay line s
23 to 37         Window shifted by the sample offset (0 to 15 places)
38               Shadow taps of every lane loaded from the window (lane k
                 takes window sample LAGS - 1 - k)
===============  =============================================================

A delay line is therefore written only in its own slot and at cycle 7 of the
next, and read only in the slot before its own, so its single port never
meets two requests. Slot 7 reads delay line 0 for the next round. The
late-strobe insertion reads delay line 0 again with the new delay, on the
same cycles counted from the insertion's start (section 4.3).

The delay-line position of a batch is the count of batches correlated since
the start, one per round.

3.5 Dump
--------

At an epoch end the finished sums leave the coherent stores through the
swap-in reads that the first round of the new epoch does not need, because
every channel starts that round from zero. Channel 0's sums are read in slot 7
of the last round and channel c's in slot c - 1 of the first round. Nothing
is reloaded in those slots, and every channel starts the first round of the
new epoch from zero. Each
channel's sums leave the store before that channel's first write-back of the
new epoch, which happens in slot c + 1.

Port A reads lag m of the dumped channel at t = GEN_LATENCY + 1 + 2m (store
0 for the lower half of the lags, store 1 for the upper), one lag every second
cycle. ``dump_power`` squares I in one cycle and Q in the next through one
squarer and adds them in five stages, and each power word reaches the dump
port registers eight cycles after its read (lag 0 at t = 16, lag 47 at
t = 110, past the end of the slot). On the always-on side each word is added
into a single-port incoherent buffer by read-modify-write, which takes two
cycles a lag. A dump slot therefore lasts 2 × LAGS = 96 cycles instead of 32.
The lanes correlate their batch in the first 32 cycles and are clock-gated for
the remaining 64. The dump rounds at LAGS = 48 are listed below.

==================  ===============  ===============  ============  ======
Round               Slots stretched  Channels dumped  Round cycles  Extra
==================  ===============  ===============  ============  ======
Last of epoch e     7                0                320           64
First of e + 1      0 to 6           1 to 7           704           448
Total                                                 1,024         512
==================  ===============  ===============  ============  ======

The dump therefore costs 8 × (2 × LAGS - 32) = 512 core cycles per epoch. The
first epoch of a sum is written without reading. A power word that takes the
sum past 32'hFFFF_FFFF saturates the word and sets the saturation flag of the
sum. The dump words carry the channel, the lag, the stamp of the dumped
epoch, and flags for the first word, the last word and a partial epoch.

3.6 SRAM timing
---------------

SRAM read data arrives 5.1 ns (256x32) to 6.5 ns (512x64) after the clock at
the slow corner, against an 8.695 ns period. Every SRAM output is therefore
captured by a register at the macro's pins before any logic or long wire, and
every SRAM input comes from a register near the macro. Address and data hold
times are about 0.9 to 1.0 ns at the slow corner and 0.4 ns at the fast one,
well above a register's clock-to-output. Each SRAM is clocked within the
spread of its register bank, and its hold is padded with delay cells on the
input paths. The area estimate carries about 1,200 such cells in the pin
channels.

4 Epochs and steering
=====================

4.1 Timebase
------------

The timebase in the always-on domain counts core cycles and raises
``epoch_strobe`` for one cycle every EPOCH_CYCLES cycles (115,000 in flight).
It keeps counting while VDD_SW is off and while the correlator is stopped. A
new EPOCH_CYCLES value is committed at the next strobe, and the epoch that
follows that strobe has the new length.

4.2 Steering commit and the 7-cycle bound
-----------------------------------------

The timebase sends the partition's copy of the strobe two cycles early,
through the top's boundary register and the partition's input register, so
``ctl_epoch`` is in the partition's input register in the same cycle S in
which ``epoch_strobe`` is high at the block's port. Cycle S in this section
and in sections 4.3 and 6.1 is that cycle. The commit copies
every armed channel's staging values into the active registers on the edge
that ends cycle S, before any config read that the partition issues from S
on reaches the top, so every such read returns the committed values.

The round after a strobe is always the first round of the new epoch. The
partition requests channel 0's new DELAY in cycle S, or one or two cycles
later when a scheduled config request holds the port, and the answer is in
its input register in cycle S + 4. Channel 0's next window address,
32 × (next batch) - D - (LAGS - 1), is formed at the end of cycle S + 4 and is
valid in S + 5, and in S + 7 at the latest. The bound of 7 cycles from the
strobe at the block's port therefore holds at every phase of a round, and an
assertion in the sequencer checks it for every strobe.

The other channels fetch their DELAY and DOPPLER in cycles 1 and 2 of the slot
before their own, in the first round of the new epoch. The commit never
disturbs the round in progress, and every round of an epoch uses that epoch's
steering for all eight channels.

4.3 Strobe at every phase of a round
------------------------------------

The strobe is not tied to the batch arrivals. At flight length an epoch is
383.63 batches, so the strobe moves by 0.63 of a batch period against the
rounds at every epoch and meets every phase. The round phase (STROBE_PHASE)
counts cycles from cycle 0 of the round's slot 0 to the strobe's cycle S,
and runs past 255 while the sequencer waits for the next batch. The outcome of
a strobe at each phase of a normal round is given below (GEN_LATENCY = 7,
LAGS = 48).

===============  =======  ===============================================================
Strobe phase     Class    Outcome
===============  =======  ===============================================================
0 to 231         On time  The strobe is held until slot 7 cycle 7, where slot 7 becomes
                          a 96-cycle dump slot. Port A reads channel 0's sums for the
                          dump, channel 0 starts the next round from zero, its DOPPLER
                          is fetched at cycle 8 and its window is read at cycle 12 with
                          the new delay. The next round is the first of the new epoch
232 to 255       Late     Slot 7 has already issued channel 0's window read and
                          swap-in with the old delay and old sums. An insertion runs when
                          slot 7 ends, then the first round of the new epoch
256 and above    Late     The strobe arrives while the sequencer waits for a batch. The
                          insertion starts in the cycle after the strobe
In an insertion  Late     A second insertion without a dump follows. This needs strobes
                          closer than MIN_EPOCH_CYCLES and does not occur
In a wait, with  Empty    The epoch that this strobe ends holds no batch. It is not
no batch since            dumped, makes no sum and does not count toward INCOH_EPOCHS. A
the last strobe           32-cycle insertion without a dump follows, and the next epoch
                          begins at the next batch
===============  =======  ===============================================================

A strobe is therefore on time up to and including slot 7 cycle GEN_LATENCY
(round phase 231) and late from the cycle after (phase 232).

The late-strobe insertion lasts 2 × LAGS = 96 cycles. It reads channel 0's
window again with the new delay, starts channel 0 from zero, and dumps
channel 0's finished sums through port A, which is idle then. Its cycles, counted from the
round boundary or from the cycle after the strobe, are given below.

=====  ==============================================================
Cycle  Action in the insertion
=====  ==============================================================
7      Port A command: dump of channel 0, lag m read at cycle 8 + 2m,
       power words at the port from cycle 16 to 110
8      Config request for channel 0's DOPPLER
12     Channel 0's window requested with the new delay (reads 13 to
       19, shadow taps loaded at 38)
95     Last cycle. The first round of the new epoch follows as soon
       as a batch is ready, with channel 0 starting from zero
=====  ==============================================================

Because slot 7 of the last round was not stretched, a late strobe costs
96 - 64 = 32 cycles more than an on-time one, 544 cycles an epoch in all. The
insertion counts in BUSY_CYCLES. A strobe never arrives inside a stretched
round, because the shortest epoch (7,000 cycles) is much longer than the dump
rounds and an insertion (1,056 cycles).

5 Derived sizes
===============

5.1 Throughput
--------------

At 12.276 Msps and 115 MHz a sample arrives every 9.368 core cycles and a
batch every 299.77. A flight epoch of 115,000 cycles holds 12,276 samples and
383.63 batches. The correlator spends 256 cycles per batch and, at
LAGS = 48, 512 cycles per epoch on the dump (544 with a late strobe):

   cycles per sample = 8 + 512 / 12,276 = 8.042 (8.044 with a late strobe)

This is 86% of the 9.368 cycles available. The goal is at most 8.2. The
testbench prints this figure from BUSY_CYCLES and BATCHES over a sustained
workload (section 13.1), and the workload run measured 8.04.

5.2 Minimum epoch length
------------------------

Each normal round wins back 299.77 - 256 = 43.77 cycles, and each epoch
costs X extra cycles for its dump. The backlog that a dump leaves must be
cleared before the next dump, or it grows with every epoch until batches are
lost. The epoch must therefore hold at least X / 43.77 batches:

   EPOCH_CYCLES ≥ X × 299.77 / 43.77 = 6.849 × X

The results for the cases of section 4.3 at LAGS = 48 are listed below.

==================================================  =====  =============
Case                                                X      Minimum
==================================================  =====  =============
On-time strobe                                      512    3,506
Late strobe (insertion replaces slot 7's stretch)   544    3,726
Late strobe, whole insertion counted as extra       608    4,164
==================================================  =====  =============

MIN_EPOCH_CYCLES is 7,000, the value derived for LAGS = 64, where the last
case needs 6,136 cycles. At that length an epoch holds 23.35 batches and wins
back 1,022 cycles, against 544 needed at LAGS = 48, so the backlog of a dump
is cleared about 3,300 cycles before the next strobe. An EPOCH_CYCLES write
below 7,000 is rejected. An epoch of 7,000 cycles also holds far more than the
two dump rounds (1,024 cycles) and an insertion.

5.3 Batch-buffer depth
----------------------

A batch occupies a slot of the batch buffer from its first sample until the
round that correlates it starts. The round copies the batch into its own
register in slot 0 and replays it from there in all eight slots. The worst
case is a late strobe that arrives just as batch k completes, with no backlog.
At LAGS = 48 round k then starts after the 96-cycle insertion and is the
704-cycle first round, so the next rounds run back to back from 800 cycles
on. Counted from batch k's completion, the slots in use (a batch being filled
included) are as follows.

=====  ================================  ==============  ==========
Time   Event                             Batches held    Slots used
=====  ================================  ==============  ==========
0      k complete, strobe late           k               1
9      k + 1 first sample                k, k + 1        2
96     Round k starts and copies k       k + 1           1
309    k + 2 first sample                k + 1, k + 2    2
609    k + 3 first sample                k + 1 to k + 3  3
800    Round k + 1 starts, copies k + 1  k + 2, k + 3    2
909    k + 4 first sample                k + 2 to k + 4  3
1,056  Round k + 2 starts, copies k + 2  k + 3, k + 4    2
1,208  k + 5 first sample                k + 3 to k + 5  3
1,312  Round k + 3 starts, copies k + 3  k + 4, k + 5    2
=====  ================================  ==============  ==========

The backlog then falls by 43.77 cycles per round, and no more than three
slots are ever in use. A fourth would be needed if round k + 1 started after
batch k + 4's first sample (909 cycles), 109 cycles later than the worst case.
An on-time strobe leaves more in hand. A design that held each batch until the
end of its round would need four slots. BATCH_SLOTS = 6, the value derived for
LAGS = 64, therefore leaves three batches of margin (about 1,000 cycles),
which also covers the latency of the FIFO and the round start. Any batch that still finds every slot in use is
dropped whole, and its 32 samples are counted in LOST_SAMPLES.

5.4 Delay range
---------------

A delay line holds 256 words of sixteen samples, 4,096 replica samples. The
window of batch b of a channel is read in the slot before the channel's own
slot, when the line holds samples n0 - 4,096 to n0 - 1 (n0 = 32b). Lag k of
sample n0 + j needs r[n0 + j - D - k]. The newest sample needed
(j = 31, k = 0) must already be written, so D ≥ 32. The oldest (j = 0,
k = LAGS - 1) must not yet be overwritten, so D + LAGS - 1 ≤ 4,096. The
accepted range is therefore:

   DELAY_MIN = 32 and DELAY_MAX = 4,097 - LAGS (4,049 at LAGS = 48)

A DELAY write outside this range is rejected.

5.5 Number of lags
------------------

The design is written for any even LAGS from 48 to 64. The first synthesis,
at LAGS = 64, gave 50,170 cells in the partition and 14,205 at the top, far
above the estimate of 31,000 on which the size target and the outline rest.
The lanes hold most of the cells, but no accepted value of LAGS reaches the
estimate. LAGS is therefore set to 48, the smallest accepted value, which
comes nearest. Every figure that depends on LAGS is given for 48 in this
document.

5.6 Planned size
----------------

The estimate of 31,000 placed cells is not met at any accepted LAGS, so the
planned size is corrected to the size of the design at LAGS = 48. No cell is
added and no function removed to move the count. The synthesized counts
come from the design's own synthesis (a lane and the register file each
synthesized alone), and the layout adds the clock trees, timing repair, hold
cells, port buffers and antenna diodes.

======================  ===========  ===========  ================
Part                    Synthesized  Per unit     Placed and routed
======================  ===========  ===========  ================
Lanes (48)              21,840       455 a lane
Rest of the partition   15,780
Partition               37,620                    about 47,700
Register file           3,961
Rest of the top         5,939
Top                     9,900                     about 13,200
Both levels             47,520                    about 61,000
======================  ===========  ===========  ================

The layout adds about 27% to the partition and 34% to the top, measured in
run r09 (47,730 and 13,227 cells). The corrected planned size is therefore
about 61,000 placed cells: 47,700 switched and 13,200 always-on. Run r10
measured 48,289 and 13,460 (61,749 in all).

6 Starts and stops
==================

6.1 Start rule
--------------

The correlator starts whenever it is idle, RUN is set (``ctl_run`` high),
its sample side is out of reset and, from release 1.2, its sample side has
seen the last stop (section 6.5). Every RUN after reset, after power-up or
after a stop is therefore a start. So is the return of the sample side after
a ``sample_rst_n`` of its own, which stops the correlator at once and
discards the epoch in flight (section 7.3). Samples that arrive while the
correlator is idle or waiting for its strobe are discarded, and the FIFO and
the batch buffer stay empty until then. The steps of a start are given below.

===============  =============================================================
Cycle            Step
===============  =============================================================
Start            Idle, ctl_run high, the sample side out of reset and its
                 enable seen low (section 6.5). ctl_stopped falls (at the
                 port one cycle later), and the status counters are cleared
Start + 1 on     40 config requests, one a cycle (channels 0 to 7, fields 0 to
                 4), then 4 cycles for the last answer. Strobes in this time
                 are ignored
S                First strobe after the fetch, ``epoch_strobe`` high at the
                 port (section 4.2). Channel 0's DELAY is requested
S + 1            Sample side enabled (FIFO writes and batch buffer)
S + 1 to S + 32  Start insertion without a dump. Channel 0's DOPPLER is
                 fetched and its window (all zero) is read
First batch      Round 0, the first round of epoch 0. Every channel starts
                 from zero, nothing is dumped, and channels 1 to 7 fetch DELAY
                 and DOPPLER in the slot before their own
===============  =============================================================

Sample n = 0 is the sample taken on the second rising edge of ``sample_clk``
after the enable rises at the start of cycle S + 1, the edge on which the
enable leaves the sample side's two-flop synchronizer, and the start phases
(CODE_PHASE, CA_STATE and CARR_PHASE) apply to that sample. It comes 1 to 2
sample periods, and at most one clk cycle more, after the strobe. The
testbench takes sample 0 on that edge, so a sample 0 one edge early or late
fails it.

The strobe that starts the correlation also commits the armed steering
values, and every channel takes its active values for epoch 0. Epoch 0
begins with batch 0.

6.2 Start with unwritten SRAMs
------------------------------

After power-up or reset the delay lines and the coherent stores hold no
written data. Each channel keeps a valid-from position, and replica samples
older than sample 0 read as zero (rule t = 0 for n - D - k < 0 in section
2.4). The first round after a start loads zeros into the lanes instead of
reading the coherent store, and dumps nothing. The first epoch after a start
is flagged partial in its dump words and in its stream header. No unknown or
random SRAM content reaches a waveform, in the RTL or in the netlist.

6.3 Stops
---------

Clearing RUN requests a stop. The correlator stops at the next round boundary
that is not inside a dump. A round boundary is the end of slot 7, the end of
an insertion, or the wait for a batch. A dump spans slot 7 of an epoch's last
round (or the late-strobe insertion) and slots 0 to 6 of the next epoch's
first round, so the boundary after a slot 7 that dumped channel 0 is inside
it. A boundary with a late strobe pending is inside it too, because the
insertion belongs to the dump. An epoch whose strobe has arrived is therefore
always dumped before the stop takes effect, and only the epoch in flight is
discarded. A stop requested inside a dump waits for the next batch, which the
dump's first round needs, but not without limit.

The wait is bounded by the round phase, the count of cycles since the last
round began, which saturates at 1,023 (STROBE_PHASE shows it at each
strobe). A stop that is pending at a round boundary inside a dump takes
effect once the phase has saturated, that is when no round has begun for
1,023 cycles. Rounds begin at most 800 cycles apart while batches arrive
(section 5.3), so the bound acts only when the sample clock has stopped or
runs at less than a third of its rate. A stop without batches therefore
takes effect at most 1,024 cycles after its request reached the partition,
and ``ctl_stopped`` rises at most 1,088 cycles (9.5 us) after it.

While batches arrive, a stop whose request reaches the partition as the last
round of an epoch begins waits for the end of the dump's first round. The
phase bound limits only the wait for that round to begin, so a stop with
batches takes effect at most 1,023 + 256 + 7 × (2 × LAGS - 32) cycles after
the request, and ``ctl_stopped`` rises 64 cycles later. The bound is given
below.

=====  ====================  ==============================
LAGS   Request to the stop   Request to ``ctl_stopped``
=====  ====================  ==============================
48     1,727 cycles          1,791 cycles (15.6 us)
64     1,951 cycles          2,015 cycles (17.5 us)
=====  ====================  ==============================

A power-down through POWER.ON, which clears RUN and waits for the
stop (section 8.4), finishes in every case. The bound is added by the ECO of
release 1.1. In release 1.0 a stop inside a dump waits for the next batch
however long it takes (section 13.4).

A stop that ends the wait this way discards the dump. The channels whose
dump words have not been sent lose their coherent sums, and the top sees
the dump cut short, so the open sum is discarded and counted in
DISCARDED_SUMS as at a reset (section 6.4). With INCOH_EPOCHS 1 the count
therefore tells such a stop from an ordinary one, which never falls inside a
dump. STATUS shows nothing else of it. STATUS.running falls and
``ctl_stopped`` rises as at any stop, BATCHES and BUSY_CYCLES keep their
values, and LOST_SAMPLES is unchanged because no sample arrived. The next
start is an ordinary one, and its first round zeroes the lanes, so the
coherent sums that were not dumped are never read.

The outcome of each event that can meet the wait within the bound is given
below.

==========================  ==================================================
Event within the bound      Outcome
==========================  ==================================================
Sample clock returns        The next batch starts the dump's round, which
                            resets the phase. The dump is finished and the
                            stop takes effect at the next boundary outside a
                            dump, as with the sample clock running
RUN set again               Nothing changes, because a stop request is held
                            until it takes effect. The stop ends the wait at
                            the bound and a start follows
Epoch strobe                A strobe meets the wait only as the strobe that
                            makes it. A stop that is pending when a late
                            strobe arrives waits in the insertion's dump,
                            and the insertion does not reset the phase, so
                            the bound is unchanged. A second strobe cannot
                            come within the bound, because an epoch is at
                            least 7,000 cycles long (section 5.2)
Reset of the partition or   The stop is skipped as in section 7.3. ``rst_n``
of its sample side          and ``presetn`` power the partition down, and
                            ``sample_rst_n`` stops the correlator at once
==========================  ==================================================

When the stop takes effect the sample side is disabled, 64 cycles let the
generator, the lanes and the delay-line writes finish, and then
``ctl_stopped`` rises. A stop requested before round 0 of a start takes effect
at once, and so does a reset of the sample side alone (section 7.3). A stop
request is held until the stop takes effect, even if RUN is set again
meanwhile. The correlator then starts again, because it is idle with RUN set,
so a RUN cleared and set again is always a stop followed by a start.

6.4 Incoherent sum at a stop or power-down
------------------------------------------

A stop, a power-down, or a reset of the partition or of its sample side
ends the correlation. The always-on side sees it as the rise of
``ctl_stopped`` (its clamp to 1 included), discards the open sum, and counts
it in DISCARDED_SUMS by the rule given in the Velour-CORR Interface, section
5.6. The epoch in flight is lost too, but it is not a sum. The next sum uses
the same buffer, and its first epoch (the partial one after the next start)
is written without reading, so nothing from before the stop enters it. A
finished sum that is being read out when VDD_SW goes off is streamed to
its end.

6.5 Start after a stop with sample_clk stopped
----------------------------------------------

The sample side learns of a start and a stop only through the level of its
enable, which it samples with ``sample_clk``. A stop lowers the enable, and
the sample side marks the next written sample as sample 0 once it has seen
the enable low on one of its edges. If ``sample_clk`` is stopped from before
the stop until after the next start has raised the enable again, the sample
side never sees the enable low. It then marks no sample 0, the batch buffer
discards every sample of the start, and no batch is correlated while
STATUS.running reads 1. Releases 1.0 and 1.1 have this behaviour (Velour-CORR
Design Review, row E9).

From release 1.2 the enable as the sample side sees it (the output of its
synchronizer) is brought back into clk through a two-flop synchronizer, and
a start waits until it reads low. A stop itself does not wait for it, so the
stop and power-down bounds of section 6.3 hold with ``sample_clk`` stopped.
The wait has no bound in clk cycles, because without ``sample_clk`` there
are no samples to correlate. Once ``sample_clk`` runs, the sample side
lowers its enable on its second rising edge, and the start follows within 4
clk cycles, that is at most two sample periods and 4 clk cycles (about 23
cycles) after its first rising edge. With ``sample_clk`` at its rate the
sample side answers within the 64 cycles of the stop's drain, so a start
right after a stop is not delayed.

While the start waits, the correlator stays idle and ``ctl_stopped`` stays
high. STATUS.running reads 1 because RUN is set, BATCHES and BUSY_CYCLES
keep the values of the last run, LOST_SAMPLES does not change, and strobes
are not taken, so nothing is dumped. STROBE_PHASE keeps counting from the
last round and reads 1,023 at a strobe that comes 1,023 cycles or more after
it. The outcome of each event that can meet the wait is given below.

============================  ================================================
Event during the wait         Outcome
============================  ================================================
``sample_clk`` returns        The start follows within the bound above and
                              takes the first strobe after its config fetch
                              (section 6.1). The first sample written after
                              that strobe is sample 0
``sample_clk`` never returns  The correlator stays idle with RUN set.
                              Software may clear RUN, which ends the wait
                              with nothing to stop (STATUS.running falls
                              once the top has settled), or power down
RUN cleared and set again     The wait goes on. No stop is needed, since the
                              correlator is idle
Power-down through POWER.ON   The sequencer clears RUN and finds the
                              correlator stopped, so the power-down
                              completes at once. Power-up resets the sample
                              side, which then starts from the enable low
``sample_rst_n``              The sample side's reset clears its enable, the
                              wait ends, and the start follows the sample
                              side's release (section 7.3), which itself
                              needs ``sample_clk``
``rst_n`` or ``presetn``      The partition is reset and powered down as in
                              section 7.3. After a reset of the partition's
                              clk side alone, the synchronizer takes up the
                              enable that the sample side still holds within
                              2 cycles, as fast as the sample side's reset
                              state, so no start slips through
Test mode                     The synchronizer's flops are scan flops on a
                              clk chain of VDD_SW (section 7.5). The wait
                              applies in test mode as in functional mode
============================  ================================================

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The block has three asynchronous clocks.

============  ==========  =========  ========================================
Clock         Frequency   Period     Reaches
============  ==========  =========  ========================================
clk           115 MHz     8.695 ns   Partition core, always-on core, all 14
                                     SRAMs
sample_clk    12.276 MHz  81.459 ns  FIFO write side in the partition only
pclk          50 MHz      20 ns      Register file and power sequencer
============  ==========  =========  ========================================

The setup uncertainty is 3% of each period and the hold uncertainty is 50 ps.
In scan shift all three clock ports run at 25 MHz.

7.2 Crossings
-------------

Every crossing uses a two-flop synchronizer, Gray pointers or a qualified
handshake, and each has a set_max_delay bound. The crossings are listed
below, the assertions of the two asynchronous resets last. No register that
keeps its value through one reset is loaded, in the cycle in which the other
reset is asserted, from logic that the other reset changes between clock
edges. The data registers without reset (the bridges' read words, the stream
queue and the buffers' output registers) are read only after a later load,
so a word that they take in that cycle is never used.

===================  ====================================  ===================
Crossing             Signals                               Scheme
===================  ====================================  ===================
sample_clk to clk    FIFO write pointer                    Gray, 2 flops
clk to sample_clk    FIFO read pointer, sample enable      Gray, 2 flops
sample_clk to clk    Sample enable as the sample side      2 flops
                     sees it (release 1.2)
pclk to clk          RUN, clamp request, arm and epoch     2 flops, four-phase
                     length requests                       handshake
pclk to clk          Staging values, EPOCH_CYCLES          Held stable while
                                                           the request is up
pclk to clk          Static configuration                  Written only while
                                                           stopped
pclk to clk          Snapshot and code-store requests      Four-phase
                                                           handshake
clk to pclk          Stopped, clamp engaged, resets        2 flops
                     released, acknowledges
clk to pclk          Snapshot and code-store read data     Held stable while
                                                           acknowledged, not
                                                           reset
rst_n assertion      Status of the clk domain and the      Decisions and read
into pclk            sequencer, CTRL, POWER, run and       values of registers
                     epoch requests, arm acknowledges,     kept through rst_n
                     length in force                       use copies
                                                           registered one
                                                           cycle earlier
rst_n assertion      Code-store and snapshot               Synchronizers
into pclk            acknowledges                          without reset, the
                                                           answer registered
                                                           one cycle later
presetn assertion    Register file, bridges and power      Three retiming
into pclk            sequencer                             flops, on pclk
                                                           edges
presetn assertion    Run and arm requests                  At once, two pclk
into pclk                                                  cycles or more
                                                           before the static
                                                           and staging
                                                           registers are
                                                           reset, released
                                                           one pclk edge
                                                           after the register
                                                           file
presetn assertion    Epoch length request, its copy and    Not reset by
into pclk            the length in force                   presetn, the
                                                           request finishes
                                                           its handshake
presetn assertion    Timebase, steering and run            Not reset by
into clk             synchronizer                          presetn, they
                                                           finish their
                                                           handshakes
===================  ====================================  ===================

7.3 Resets
----------

Each clock has its own active-low reset port (``rst_n``, ``sample_rst_n``,
``presetn``), asserted asynchronously and released through a two-flop reset
synchronizer in its domain. The partition reset is internal. It comes from the
power sequencer, is combined with ``rst_n`` for the core and with
``sample_rst_n`` for the sample side, and is synchronized again inside the
partition. What each reset does when it is asserted alone is given below. The
behaviour of every port during and after each reset is given in the
Velour-CORR Interface, section 10.

================  ============================================================
Reset             Effect when asserted alone
================  ============================================================
rst_n             Resets every always-on flop on clk with a reset
                  (timebase, active steering, clamp enable, incoherent sums,
                  stream, counters) and the partition core. The clamps engage asynchronously,
                  which is safe because every flop that reads a clamped output
                  is reset too. pwr_sw_req falls, the partition resets are
                  asserted, and the sequencer finishes its power-down path.
                  CTRL.RUN and POWER.ON are cleared, so VDD_SW stays off until
                  software powers it up again. The epoch in flight, the
                  open sum and any packet in readout are lost. The
                  register file keeps its contents. After the release the
                  timebase counts from zero with the flight length, and takes
                  the length held in EPOCH_CYCLES at its first strobe
presetn           Resets the register file to its reset values and restarts
                  the power sequencer in the clamp step of its power-down
                  path. It is an immediate power-down that discards the epoch
                  in flight, with no wait for a stop (section 8.5). The
                  always-on clk logic keeps running. The register file, the
                  bridges and the sequencer take it three pclk edges after
                  its synchronizer. The run and arm requests fall at once
                  and are released one pclk edge after the register file.
                  The epoch length request, the timebase and the steering
                  are not reset by it, so a length requested before it is
                  taken at the next strobe, and an arm at the next strobe
                  or dropped whole. The timebase takes the reset length of
                  EPOCH_CYCLES at its next strobe, or at the one after if it
                  takes a length requested before presetn at the next. A
                  packet in readout is finished, and the open sum is
                  discarded as at any stop (section 6.4)
sample_rst_n      Resets the sample side of the partition. No sample is taken
                  while it is asserted. A running correlator sees the reset in
                  clk and stops at once, without waiting for a round boundary
                  or the end of a dump. The epoch in flight is discarded, and
                  the open sum is discarded as at any stop (section 6.4).
                  When the sample side is out of reset again and RUN is still
                  set, the correlator starts again (a new start, with the
                  first strobe after its configuration fetch, a partial
                  epoch 0 and batch stamp 0). The FIFO's read pointer is held at zero while
                  the reset is seen in clk, so no stale or false entry is
                  read. Idle, the correlator does not start until the reset
                  is released
Partition reset   Resets every flop of the partition on both clocks. The
                  sequencer asserts it only with the clamps engaged, during a
                  power-down and until a power-up has VDD_SW good. SRAM
                  contents are not reset, and section 6.2 makes them harmless
================  ============================================================

In test_mode every internal reset is driven straight from its port, past its
synchronizer, and the sequencer's outputs are held (``pwr_sw_req`` high,
clamps open, partition resets released). Scan shift can then never pulse a
reset or the regulator request. The bypass is a kit multiplexer cell in each
synchronizer, so that synthesis cannot merge the raw reset into the logic
behind it. A released reset reaches only flip-flops. It never opens a clock
gate, and registers behind a closed gate take their reset values
asynchronously.

7.4 Modes
---------

Timing is analysed in the modes below.

=====  =====================================================  =============
Mode   Condition                                              Levels
=====  =====================================================  =============
func   Functional, all clocks at speed, clamps open           both
aon    VDD_SW off, clamps engaged, always-on logic at speed.  top
       Paths through the clamp gates' data pins are false,
       their enables are timed
shift  Scan shift at 25 MHz on all three clock ports,         both
       test_mode and scan_en high
=====  =====================================================  =============

7.5 Scan
--------

Scan is full, with ten chains on ``scan_in[9:0]`` and ``scan_out[9:0]``,
controlled by ``scan_en`` and ``test_mode``. The chains are assigned as
follows.

=======  ========  ===========  ========================================
Chain    Domain    Clock        Flops
=======  ========  ===========  ========================================
0 to 5   VDD_SW    clk          Partition core, balanced in length
6        VDD_SW    sample_clk   Partition sample side
7        VDD_AO    clk          Always-on core
8, 9     VDD_AO    pclk         Register file and power sequencer
=======  ========  ===========  ========================================

No chain crosses a supply domain or a clock, and none ends on the first stage
of a synchronizer. Synchronizer stages are on the chains like every other
flop. The partition's scan ports are declared in its RTL, and its scan
outputs pass the clamps, which test_mode holds open. In release 1.2 the two
flops of the enable's synchronizer back into clk (section 6.5), built from
spare flops, join chain 3 after ``cfg_rdata_in[10]``, so chain 3 holds
1,408 flops and chains 0 to 5 differ by at most 3 (section 10.6).

8 Power domains and sequencing
==============================

8.1 Domains
-----------

The supplies are given below.

======  ====================================  ================================
Net     Domain                                Taps on TopMetal2
======  ====================================  ================================
VDD_SW  Partition ``corr_sw``                 Six, over the west four fifths
VDD_AO  Top-level cells, incoherent buffers   Four, over the east fifth
VSS     Both                                  Six, over the west four fifths
======  ====================================  ================================

There are no power switches and no level shifters in the block. The chip
regulator switches VDD_SW on ``pwr_sw_req`` and answers on ``pwr_sw_ack``.

8.2 Clamps
----------

Every output of ``corr_sw`` passes an isolation clamp on the always-on side.
A clamp is an ordinary AND or OR cell, instantiated in the RTL in a wrapper,
that holds the value the output has when the partition is idle.
``ctl_stopped`` clamps to 1 and every other output to 0. The clamp enable is
a clk flop, set through a synchronizer from the sequencer's clamp request,
and set asynchronously only by ``rst_n``. test_mode forces the clamps open.

8.3 Power-up
------------

A write of POWER.ON = 1 while the sequencer is off starts the power-up:

1. ``pwr_sw_req`` rises, and the sequencer waits for ``pwr_sw_ack`` high.
2. The partition core and sample-side resets are released. The sequencer
   waits until the core release is seen back in pclk, then 16 more pclk
   cycles (320 ns, about four sample_clk periods, enough for the sample
   side's two-stage reset synchronizer to release when sample_clk runs).
3. The clamps open, and the sequencer waits until they are seen open.
4. STATUS.powered is set.

The sample side is reset asynchronously while the partition reset is
asserted, so it holds defined values whether or not sample_clk runs. If
sample_clk is stopped when the clamps open, the FIFO's read side stays held
and the correlator does not start, even with RUN set, until sample_clk has
run long enough to release the sample side's reset; the first start then
waits for the next epoch strobe as usual.

Software then reloads the state that VDD_SW lost (the code stores) and starts
the correlator. The register file is always on and keeps its contents.
POWER.ON cleared while the sequencer waits for ``pwr_sw_ack`` sends it down at
once. Cleared later, the power-up finishes and the power-down follows.

8.4 Power-down
--------------

A write of POWER.ON = 0 while the sequencer is on starts the power-down:

1. CTRL.RUN is cleared, and the sequencer waits until the correlator has
   stopped (section 6.3).
2. The clamps engage, and the sequencer waits until they are seen engaged.
3. The partition resets are asserted.
4. ``pwr_sw_req`` falls, and the sequencer waits for ``pwr_sw_ack`` low. It
   takes the acknowledge as low only from the third pclk cycle after the
   fall, once an acknowledge that rose while the request was high has passed
   the two-flop synchronizer.

The sequencer is then off. A POWER.ON = 1 held during the power-down raises
``pwr_sw_req`` again within five pclk cycles of ``pwr_sw_ack`` falling. A POWER.ON write of 1 during a power-down is held in
the register and acted on once the sequencer is off.

8.5 presetn, rst_n and a stale acknowledge
------------------------------------------

The sequencer alone knows whether VDD_SW is on, and ``presetn`` resets it. A
``presetn`` therefore restarts the sequencer in step 2 of the power-down,
skipping the stop. Once ``presetn`` is released, the clamp request passes a
synchronizer and the clamps engage on a clk edge, never asynchronously into
running clk logic. ``pwr_sw_req`` and the partition resets are not reset by
``presetn``. They keep their values until the clamps are seen engaged, and
then steps 3 and 4 follow. The epoch in flight is discarded.

Only ``rst_n`` sets the clamp enable asynchronously, because it also resets
every clk flop that receives a clamped output. ``rst_n`` resets
``pwr_sw_req`` and the partition-reset release through a reset synchronizer
into pclk.

The sequencer's reset state is in the power-down path, so after any reset it
reaches the off state only when ``pwr_sw_ack`` is low, with the clamps engaged
and ``pwr_sw_req`` low for three pclk cycles or more (section 8.4). A stale high acknowledge from before the reset can
therefore never be taken as the answer to a new request. A POWER.ON = 1 write
during that wait is held and acted on once the sequencer is off.
``pwr_sw_ack`` enters through a two-flop synchronizer, so the regulator may
answer at any time.

8.6 Peak load for power and IR drop
-----------------------------------

The requirement's peak load is eight channels correlating through an epoch
dump and a waveform readout. Two windows come near it. During a dump the lanes
are busy for 32 of every 96 cycles (33% at LAGS = 48), while the dump stage,
one incoherent buffer's read-modify-write and the readout of the other buffer
run. In the back-to-back rounds right after a dump the lanes are 100% busy
while the batch buffer drains (about 12 rounds, 3,000 cycles or more), and
the readout of the sum that the dump finished runs at the same time.

The lanes load VDD_SW most in the back-to-back window, which runs from the
dump's last word while the readout runs. The buffers load VDD_AO most in the
dump window, from the first to the last word of a dump with the previous
sum's readout still running. Each rail is held to its limit in the worse of
the two. The workload run holds the readout of the previous sum until the
dump has started, then streams it with TREADY high in one cycle of ten, so
that it runs through both windows, and prints their FIGURE times below.

================  ===========================  ==============================
Window            FIGURE times                 Length
================  ===========================  ==============================
dump              dump_from_ns, dump_to_ns     1,300 cycles from 150 cycles
                                               after the strobe
rounds            rounds_from_ns,              2,500 cycles from the end of
                  rounds_to_ns                 the dump window
================  ===========================  ==============================

Sign-off analyses the rounds window by default and the dump window with the
configuration variable ``window`` set to ``dump``.

9 Memories
==========

The block holds fourteen SRAMs of the IHP SG13G2 kit, each behind a wrapper.
They are listed below.

==================  ==========================  =====  ======  ==============
Use                 Macro                       Count  Domain  Size (um)
==================  ==========================  =====  ======  ==============
Delay lines         RM_IHPSG13_1P_256x32        8      SW      416.64 x 118.78
Coherent stores     RM_IHPSG13_2P_256x32        2      SW      702.83 x 136.97
Code stores         RM_IHPSG13_1P_512x64        2      SW      784.48 x 191.34
Incoherent buffers  RM_IHPSG13_1P_512x32        2      AO      416.64 x 191.34
==================  ==========================  =====  ======  ==============

All macros are the ``_c2_bm_bist`` variants with the BIST inputs tied off.
Their total area is 1.048 mm² (0.889 mm² switched, 0.159 mm² always-on).
Code stores are written over APB only while the correlator is stopped, and
their contents are lost with VDD_SW.

10 Floorplan
============

10.1 Outline
------------

The outline is a 2:1 rectangle sized for 52% utilization, counting all
standard cells and macros over the core. The first estimate is 31,000 cells
and 1,200 hold cells, about 1.0 mm² after scan and the clock tree, plus
1.048 mm² of SRAM.

   core area = (1.0 + 1.048) / 0.52 = 3.94 mm², or 2,807 x 1,403 um at 2:1

The first estimate of the outline is 2,790 x 1,395 um (3.89 mm²). It gives
52% with up to 0.976 mm² of standard cells and 52.6% with 1.0 mm².

At RTL freeze the outline was first fixed from the areas placed at
LAGS = 48, with 8% allowed for the clock trees and hold cells (a core of
4.46 mm²). The routed levels of run r09 then held 905,542 um² of standard
cells in the partition and 297,329 um² at the top, fill left out, and filled
only 50.5% of that core, because the trees and hold cells took 5%. The
outline is therefore derived again from the r09 areas, with the SRAMs, at
52% and 2:1.

   core area = (0.906 + 0.297 + 1.048) / 0.52 = 4.33 mm²

The core height is rounded to whole rows (3.78 um) and the width to whole
sites (0.48 um), as given in the table below. The die adds 1.92 um on the
west and east sides and 3.78 um on the south and north sides.

=============  =====================  ====================
Outline        Width x height (um)    Area (um²)
=============  =====================  ====================
Core           2,940.96 x 1,470.42    4,324,446
Die            2,944.80 x 1,477.98    4,352,355
=============  =====================  ====================

The r09 areas fill 52.05% of this core. Every other coordinate follows from
it: the partition's outline (section 10.2), the always-on ring, the macro
rows, the pin spans, the supply straps and the supply source points of
sign-off, which a script writes from the top's power grid.

10.2 Regions
------------

The partition fills the west four fifths of the core, inside a ring of
always-on rows about 30 um wide. The east fifth holds the always-on logic,
with incoherent buffer 0 along its north edge and buffer 1 along its south
edge, pins facing the middle. The clamps stand along the west side of that
region, facing the partition's east pins.

Inside the partition the data flows from west to east, as listed below.

=============  ==============================================================
Region         Contents
=============  ==============================================================
West column    The eight delay lines in four face-to-face pairs, each pair
               sharing a pin channel, two pairs above and two below a central
               gap where the sample port enters
Middle         Code store 0 along the north edge and code store 1 along the
               south edge, pins facing inward. Front end, generator, NCO
               state, window loader and sequencer between them
East           Coherent store 0 in the north-east corner and store 1 in the
               south-east corner, flush with the east edge. The lane array
               between the code and coherent stores, with its chain head
               (lane 0) at the west side. Dump stage and partition pins at the
               east edge
=============  ==============================================================

The macro widths across the partition add up to 416.64 + 784.48 + 702.83 =
1,904 um of the partition's width of about 2,170 um, which leaves about 270 um
for the channels between the columns.

10.3 Macros and routing
-----------------------

Macros keep orientation R0 or MX, so that their Metal4 supply pins stay
vertical. They block Metal1 to Metal4, and their signal pins are on Metal2 at
one long edge. A signal may cross a macro only from east to west on Metal5,
where the straps over the macros leave most tracks free. No swap bus or
replica path crosses a macro. Signals use Metal1 to Metal5.

10.4 Pins
---------

The sample port (six pins) is on the west edge and the other 152 pins are on
the east edge. Every port has a buffer at the top level, and the sample port
buffers stand in a strip of always-on rows along the west edge. The partition
has 344 pins, the sample inputs and ``sample_clk`` at the west gap and all
others at its east edge, each registered on the partition side. The top registers its
side too.

10.5 Spare cells
----------------

From release 1.1 both levels carry groups of spare cells, so that a change
after the masks can be made in metal alone. They are placed by the ECO of
release 1.1 in sites that filler cells held, and no cell of release 1.0 is
moved. The core is divided into boxes of at most 200 um a side, and every
box that holds logic gets a group at its centre, or in the nearest free row
of the box where an SRAM covers the centre. No logic cell is then more than
about 190 um (Manhattan) from a group. Groups keep 10 um from the SRAMs.

A group's kinds follow the cell mix of its level's logic (fill, ties,
antenna diodes, clock gates and buffers left out). In the partition the
scan flop is 24.8% of the logic cells, a22oi 20.5%, o21ai 14.1%, nand2
11.6% and inv 8.1%, and the top's mix is close to it. The groups are given
below.

==============  ================  ==============  =====================
Kind            Partition group   Top group       Reduced group (both)
==============  ================  ==============  =====================
sdfrbpq_1       6                 8               0
a22oi_1         5                 5               1
nand2_1         4                 3               1
o21ai_1         3                 1               1
inv_1           2                 2               1
nor2_1          1                 2               1
a21oi_1         1                 1               1
xnor2_1         1                 1               1
mux2_1          1                 1               1
buf_2           1                 1               1
tielo           10                11              3
==============  ================  ==============  =====================

A reduced group, without flops, stands where the rows are nearly full, such
as the channels between the delay-line SRAMs. Every input of a spare is tied
low by a tie cell of its own group, at most eight inputs to a tie, so the
flops are held in reset with their clock low. Outputs are open. Spares and
their tie nets are marked dont_touch, stay off the scan chains and the clock
tree, and take their supplies from their level's rows (VDD_SW and VSS in the
partition, VDD_AO and VSS in the top). Their names begin with ``spare_``.

The totals per level are given below.

==================  =====================  ================================
Figure              Partition ``corr_sw``  Top ``velour_corr``
==================  =====================  ================================
Boxes               12 x 8, 190.7 x 175.3  15 x 8, 196.1 x 183.8 um
                    um
Groups              81 (72 full, 9         27 (24 full, 3 reduced), in the
                    reduced)               east fifth, along the partition's
                                           east edge and in the ring
Cells               2,628 (747 ties)       900 (273 ties)
Area                46,604.68 um2          18,321.81 um2
Share of area       1.45% of the core      1.68% of the always-on area
==================  =====================  ================================

Release 2.0 is a new implementation and places its groups by the same rule
in the gaps of its legal placement, before the clock tree: 82 groups
(2,686 cells) in the partition and 25 (876 cells) at the top (run r15).

Spares are counted apart from the function's cells in every cell count and
utilization figure of the project. A metal-only change takes the nearest
group that has the kinds it needs. The dont_touch mark is cleared on the
spare, each input that the function needs is cut from its tie and joined to
its function net, and the open output is routed to its loads. An input that
the function does not need stays on its tie. A spare flop takes its clock
from a leaf net of its own clock's tree near its group, its reset from a
reset net of its level that stays within the fanout limit of 8, and joins
a scan chain of its own domain and clock, with its scan enable on the scan
enable tree. The router then rebuilds only the touched nets, and no base
layer changes. A tie whose loads a change took all may be left with none.
The spares that a change uses are listed in its run record, and the rest
stay as described above.

10.6 Metal-only change of release 1.2
-------------------------------------

Release 1.2 builds the start's wait of section 6.5 in metal alone, from
the partition's spares, on release 1.1's final layout. The top's logic does
not change, so its layout is release 1.1's, and only its GDS takes the
partition's new one. The function needs two flops and one gate: the
synchronizer's two stages, and a mux that forces one input of the start
gate (the AND of the idle state, ``ctl_run`` and ``sample_ready``) low while
the enable is seen high. The mux's other data input stays on its tie. The
spares that the change uses are listed below.

==========================================  =====================  ========  =========
Function                                    Spare                  Group     Distance
==========================================  =====================  ========  =========
u_sample_fifo.u_enable_seen_sync.stage_1    spare_x6y3_sdfrbpq_2   x6y3      12.4 um
u_sample_fifo.u_enable_seen_sync.q          spare_x6y3_sdfrbpq_1   x6y3      19.9 um
u_sequencer.start_idle                      spare_x9y3_mux2_0      x9y3      95.3 um
==========================================  =====================  ========  =========

The distance is from the spare to the cells that pick its group: the
synchronizer's chain neighbour ``cfg_rdata_in[10]``, and the start gate.
Group x6y3 lies halfway between the sample FIFO and the sequencer, so the
enable's two wires are about 600 um each and need no buffer. Group x6y3
keeps 4 of its 6 spare flops and group x9y3 none of its mux, and every other
group is unused. The partition therefore keeps 2,625 of its 2,628 spares
(430 of 432 flops and 80 of 81 muxes), and the top all 900.

The flops take the clock leaf and the scan enable of ``cfg_rdata_in[10]``,
and a core reset net that had 6 loads (8 after the change). Twelve nets are
routed again: the three new ones, the enable's source, the start gate's
input, the clock leaf, the reset, the scan enable, the chain link, and
three tie nets that lost loads. The router also moved one neighbouring
scan enable wire aside, so sign-off counts 13 nets rerouted. Every cell,
its place and orientation, and the fill stay as they were, so the change
adds, removes, moves and resizes no cell.

The change routes on Metal1 to Metal4, with its guides on Metal2 to Metal4
and the free Metal5 space over its nets blocked, so that the straps of the
supply grid keep their masks. The masks that change are the seven below
TopMetal1 and Metal5: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4.
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and every base
layer, keep their masks. Metal1 also carries the follow-pin rails, and the
change keeps every shape of the supply grid on every layer: the special
nets of both levels' DEFs equal release 1.1's. Sign-off's frozen check holds
the kept layers, the cells and the pins to release 1.1's database.

11 Power grid
=============

The grid is built by level, as listed below.

===========  ==================  =======================  =====================  =======================
Level        Metal1              Metal5                   TopMetal1              TopMetal2
===========  ==================  =======================  =====================  =======================
corr_sw      Follow-pin rails    Horizontal straps, also  Vertical straps, the   none
                                 across the SRAM Metal4   block's VDD_SW and
                                 supply pins              VSS pins
velour_corr  Rails in always-on  Straps in the always-on  Straps in the          Horizontal straps over
             rows                region                   always-on region       the die, VDD_SW and VSS
                                                                                 over the partition,
                                                                                 VDD_AO and VSS over the
                                                                                 east fifth
===========  ==================  =======================  =====================  =======================

TopMetal2 lines wider than 5 um keep 5 um of space to any TopMetal2 beside
them over a parallel run of more than 50 um (the kit's rule TM2.bR). At the
top, each always-on pair's VSS strap therefore stands 5 um from its VDD_AO
strap; the partition's VSS straps, which hold the ground taps, lie 3 um
below the always-on VSS straps' tracks, and short bridges join the two.

The static IR drop must stay within 2% on VDD_SW, VDD_AO and VSS at 1.25
times the peak load. Static drop scales with the current, so this is

   2% / 1.25 = 1.6% at the peak load, shared as 0.8% in the partition and
   0.8% at the top

because the drops of the two levels add. Sign-off feeds each net at its taps
only, with the peak-load windows of section 8.6.

12 Clock tree
=============

The clock tree reaches every sink, SRAM clock pins included, with at most
3.0 ns insertion delay and at most 0.6 ns skew at every corner, both
measured flat on the routed levels. The partition's farthest sinks, the
delay lines' registers in the west pin channels, are about 2.5 mm of
Manhattan distance from its clock pin. Switched tree buffers are inside the
partition, on VDD_SW.

The top's own sinks (always-on registers and the incoherent buffers) are
delayed to the partition's sink latency, because the registered crossings
between the levels must meet hold. The partition's timing view gives that
latency, so the top's tree follows the partition's own spread, and skew is
kept small in both trees (at most 0.15 ns each, the builder's routing
reserve included).

Clock wires cannot cross the delay-line SRAMs on the lower metals. A tree
buffer placed in the west column reaches its loads only round the ends of the
SRAMs, up to four times the straight length, and the registers there came out
0.3 ns later than the tree had planned. No tree buffer is therefore placed
over the delay-line column, and the registers in its pin channels are fed by
straight wires from its east side.

Every corner's flat figures are taken on both routed levels with the
extracted wires of that corner, as listed below (run r10).

==========  ==============  =========
Corner      Insertion (ns)  Skew (ns)
==========  ==============  =========
Slow        2.089 to 2.377  0.288
Typical     up to 1.497     0.181
Fast        up to 0.998     0.128
==========  ==============  =========

At the slow corner the sinks divide as listed below. The top's registers
follow the partition's latest sinks, which its timing view gives, and lie up
to 0.114 ns after them.

===================  ======  ==============  =========
Sinks                Count   Insertion (ns)  Skew (ns)
===================  ======  ==============  =========
Partition registers  8,435   2.116 to 2.263  0.146
Partition SRAMs      14      2.089 to 2.187  0.098
Top registers        1,616   2.214 to 2.377  0.163
Top SRAMs            2       2.224 to 2.263  0.039
All clk sinks        10,067  2.089 to 2.377  0.288
===================  ======  ==============  =========

13 Verification
===============

13.1 Testbench
--------------

The self-checking top-level testbench is written from this specification and
the Velour-CORR Interface and compares the stream and the registers with the
reference model. Its runs are listed below. All of them pass on the present
RTL in the sign-off bench build (Verilator).

===========  ================================================================
Run          Content
===========  ================================================================
workload     Eight channels, GPS and Galileo. The partial epoch after the
             start is of MIN_EPOCH_CYCLES and the next of flight length, over
             which the figures are taken. The readout of a sum is held over
             the next dump, and every lag is compared with the model. Peaks
             placed at lags LAGS/2 - 1 and LAGS - 1 (23 and 47) check the
             last-pair bypass. Prints ``FIGURE sample_cycles`` (section 5.1)
             and the FIGURE times of the dump window (section 8.6)
steering     Delay and Doppler changed at every epoch near MIN_EPOCH_CYCLES,
             until the strobe has been seen at every round phase from 0 to
             299, phase 262 included (301 strobes, each epoch's length
             chosen to reach a phase not yet seen). Every packet is compared
             with the model, with delays of 32 and DELAY_MAX in turn. An
             EPOCH_CYCLES write below the minimum is rejected, and no
             sample is lost at the minimum epoch
resets       rst_n, presetn and sample_rst_n each alone in mid-traffic, with
             an access in the first cycle after each reset, and a short
             presetn while the regulator still answers high
power        Clamps engaged with VDD_SW off, power-up with code reload,
             delays of 32 and 4,000, and a sum cut by a power-down. From
             release 1.1 also a power-down with sample_clk stopped inside a
             dump, a stop at half the sample rate, and sample_clk back
             within the bound of section 6.3
stops        Stop and power-down requested in every slot around a dump,
             with INCOH_EPOCHS 1 and 2, DISCARDED_SUMS checked after each.
             From release 1.1 also RUN set again, a late strobe and
             sample_rst_n while a stop waits with sample_clk stopped
saturation   INCOH_EPOCHS 2 with a sum that saturates at 32 bits
apb          Reset values, every PSLVERR case, code-store load and read-back
stream       Backpressure on ``m_axis_tready`` and a readout overrun that
             drops a sum
===========  ================================================================

The cases of release 1.1 are added by its patch (section 6.3), so the
testbench of release 1.0 stays as it was. A ninth run, stale_enable, holds
the starts of section 6.5: sample_clk back after, just before and inside
the fetch of the next strobe, RUN cleared and set again, a stop at the bound
and a power-down, and sample_rst_n, rst_n, presetn and a test_mode pulse
during the wait. Patch 03 makes it self-checking and adds it to the sign-off
runs of release 1.2. On releases 1.0 and 1.1 it stays a known miss outside
sign-off, and ``make stale-enable`` fails once that miss is gone from
either. An
assertion in the sequencer checks the 7-cycle bound of section 4.2 in
every run. Patch 07 adds a case of each fault that releases 2.1 and 3.1
mend to the power, resets, apb and stops runs: a power-up withdrawn as the
regulator answers, reads cut by ``rst_n``, STATUS.running after the RUN
write, and presetn in an epoch's first round, where the top's assertion on
the config port's answers must hold. Patch 08 holds sample 0 to its edge
(section 6.1). Patch 10 adds two cases of presetn to the apb and stops runs.
In the first, presetn falls as the timebase takes a new EPOCH_CYCLES value
and an arm, in two trials placed against the pclk and clk edges, and the
epoch lengths at the strobe port, STATUS.epoch_pending and the armed channel
must follow section 7.3. In the second, presetn falls just before a strobe
while the correlator runs, and the sequencer's assertion of the 7-cycle
bound must hold. Every run starts with the resets released and test_mode high, and
asserts the resets at 1 ns, before the first clock edge, so that every
internal reset falls through its synchronizer's bypass. test_mode falls at
2 ns. Two-state simulation, which starts registers at 0 or at random, then
also resets the registers behind closed clock gates.

13.2 Own checks
---------------

The project's own scripts cover what the sign-off command does not measure.
They are listed below.

=================================  ==========================================
Check                              Content
=================================  ==========================================
Flat timing                        Setup and hold across both routed levels
                                   with their extracted wires, in every mode
                                   at the slow, typical and fast corners
Clock tree                         Insertion and skew, flat, after each clock
                                   tree run of both levels
Floorplan                          Utilization, keep-outs, pin sides, macro
                                   orientation, routing layers
Scan chains                        Chain contents, and a shift simulation
                                   through every chain on the final netlist
Reset                              Four-state simulation in which no control
                                   output is unknown after reset
Power cycle                        Final-netlist simulation: switched outputs
                                   unknown while off, no block output or
                                   always-on flop unknown, partition flops and
                                   SRAM words unknown at power-up, two short
                                   epochs matching the model after reload,
                                   presetn in traffic, sample side with
                                   sample_rst_n held high
Cell count                         Flat placed cells against the planned
                                   size of section 5.6
Antennas across the partition      Stricter antenna deck on the top's GDS,
edge                               which also counts gate area behind the
                                   partition's pins
Gated capture                      The batch buffer with the clock gate's
                                   edge before and after the registers
                                   stepped on the same edge (release 1.1)
Spare cells                        Kinds, places, supplies, ties and marks of
                                   the spares of section 10.5 (release 1.1),
                                   and the used spares held to their use
                                   (release 1.2)
Mask layers                        Each level's GDS against release 1.1's,
                                   layer by layer, and its supply grid
                                   against release 1.1's (release 1.2)
ECO equivalence                    The ECO partition's final netlist against
                                   the synthesis of the patched sources
                                   (releases 1.1 and 1.2)
Clock gating                       Each gate's share of clock edges in both
                                   power windows of the workload run against
                                   the table of section 14.4 (release 2.0)
Abstract                           Outline, pins and supply taps of both
                                   abstracts against the released ones
                                   (release 2.0 against release 1.2's,
                                   release 2.1 against the committed shapes
                                   of release 2.0's)
Power breakdown                    Sign-off's power by group and unit in both
                                   windows, its totals held to the report
                                   (release 2.0)
Port events of mutants             Every port event of the nine runs with a
                                   surviving mutant against the unmutated
                                   sources (releases 1.2 to 3.0)
Status counters after reset        The status registers over APB after each
                                   reset and before the first start, in
                                   functional and test mode, against the
                                   Velour-CORR Interface (releases 2.0 and
                                   3.0)
Reset sources                      The reset synchronizers behind each named
                                   register of the top's final netlist,
                                   against the structure of section 7.2
                                   (releases 2.1 and 3.1). The next state of
                                   the register file, the bridges, the
                                   steering and the timebase, in functional
                                   mode, against the rule of section 7.2 on
                                   the assertion of either reset
Sample 0 on its edge               The stream run on copies of the sources
                                   with sample 0 one sample_clk edge late and
                                   one early must fail (releases 2.1 and 3.1)
=================================  ==========================================

13.3 Sign-off
-------------

Sign-off runs the testbench on the RTL and the netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in every mode at the
slow and fast corners with 5% OCV, the power grid, static IR drop, DRC and
LVS for each level. Its power and IR checks run once for each window of
section 8.6, selected by the configuration variable ``window``. LVS with
two supplies shows a short between rails as one net fewer, with the pin
lists of both merged, and a split rail as one net more with an auto-named
fragment, as Diagnosing a Real LVS Mismatch, section 8.2, describes.

13.4 Open items
---------------

The items below are open.

================================  ===========================================
Item                              State
================================  ===========================================
Testbench time                    The eight runs take 50 to 110 s together,
                                  by the machine's load, against 40 s
                                  (section 13.1, runs r10 to r13), and
                                  release 1.2 adds the stale_enable run.
                                  Release 2.0's nine take 92 to 105 s
                                  (run r15), and release 3.0's 126.8 s
                                  against 97.4 s for release 2.0's in the
                                  same conditions (run r16)
Surviving mutants of releases     Three are proved equivalent in functional
2.0 and 3.0                       operation only, and ``sts_batches``
                                  without its reset is killed by the status
                                  reset check in test mode only, its proof
                                  undecided in three scopes (runs r15, r16)
================================  ===========================================

The known weaknesses of the present design are the following.

* The planned size of about 61,000 placed cells is the corrected one. The
  estimate of 31,000 is not met at any accepted LAGS (section 5.6).
* A lost batch leaves the replica behind the samples until the next start.
  Such sums carry the lost flag in their header and are outside the function
  of section 2.
* In release 1.0 a stop requested inside a dump waits for the next batch
  without limit. If the sample clock has stopped at that moment, the stop
  never takes effect and a power-down through POWER.ON hangs (``presetn``
  and ``rst_n`` still power the partition down, because they skip the
  stop). Release 1.1 bounds the wait by the ECO of section 6.3.
* The eight testbench runs take 50 to 110 s together, by the machine's load
  (runs r11 and r12), against the 40 s that the sign-off bench allows. The steering run alone takes about 60 s,
  because it needs 300 strobes at epochs of at least 7,000 cycles, and every
  run waits through a first epoch of 115,000 cycles after reset. A first
  epoch that takes EPOCH_CYCLES at once, and a MIN_EPOCH_CYCLES derived for
  LAGS = 48 (4,164 cycles by section 5.2), would leave about 2.3 million
  cycles, still over 40 s; neither is made.
* A stop taken while sample_clk is stopped leaves the sample side's enable
  synchronizer high, because it never sees the enable fall. If RUN is set
  again and sample_clk returns only after the next start's strobe, the
  sample side marks no first sample, the batch buffer discards every entry
  and no batch is correlated, while STATUS.running reads 1. Both releases
  have it, and release 1.1's bound makes such a stop reachable from inside
  a dump. With releases 1.0 and 1.1, software sets RUN again only once
  sample_clk runs, and if BATCHES does not advance after a strobe, it
  clears RUN, waits for STATUS.running to read 0 and sets RUN again, which
  recovers (run r12). Release 1.2 fixes it in metal: a start waits until
  the sample side has seen the stop (section 6.5, run r13).
* The code store loads its ``cs_rdata`` output register only when a read
  completes (``tag_valid[2] && tag_read[2]``), so the partition's
  ``cs_rdata`` port holds the last read word through write acknowledges and
  between accesses. This is logic whose effect the block's ports do not
  show. The top takes ``cs_rdata`` only in the cycle of ``cs_ack`` while its
  bridge waits for its own request, and the register file answers a
  CS_DATA write with 0 whatever the bridge took, so at a read's acknowledge
  the word is the same with or without the condition. The bridge sends one
  request at a time, only while the partition is powered, out of reset and
  idle, and ``rst_n`` clears the code store's tags with the bridge.
  ``presetn``, which clears the bridge alone, starts a power-down and
  refuses CS_DATA until a new power-up, long after the last acknowledge in
  flight has arrived. A mutant that loads the register in every cycle
  therefore survives sign-off's mutants check, which tests the partition
  through the block's ports. The RTL keeps the condition in release 1.2
  (run r13).
* Release 1.0 took a batch-buffer slot's stamp at every write, including the
  last, on whose clk edge ``fill_stamp`` steps. The stamp was right only
  while the gated slot clock was evaluated before that step. The kit's
  clock-gate cell gives that order, and the 1.0 RTL and final netlists stamp
  the first batch 0, with 0.15 ns of hold slack on these paths at the fast
  corner. A clock-gate model that updates its output with a nonblocking
  assignment stamps every batch one high, which explains the stamp of 1 seen
  in one build. Release 1.1 steps ``fill_stamp`` at a batch's first write,
  so the last write takes a value that has stood since the first, and the
  gated-capture check runs both orders (run r12).


14 Power
========

14.1 Power of release 1.2
-------------------------

Power is sign-off's figure at the typical corner (1.20 V, 25 C) with the
activity of the testbench's workload run at 115 MHz, in two windows of that
run: the rounds window (back-to-back correlation rounds after a dump, 2,500
cycles) and the dump window (rounds that dump the coherent stores while the
waveform is read out, 1,300 cycles). The top's own figure is its total less
its macros, the partition among them. The power of release 1.2 by group is
given in the following table (mW, run r14).

=================  ==========  =========  ========  =============  ======
Level and window   Clock tree  Registers  Memories  Combinational  Total
=================  ==========  =========  ========  =============  ======
Partition, rounds      16.696     31.680     7.641          5.966  61.983
Partition, dump        14.745     25.834     3.628          4.238  48.445
Top, rounds             2.614      6.035     0.043          0.282   8.974
Top, dump               2.615      6.039     0.388          0.416   9.459
=================  ==========  =========  ========  =============  ======

Registers draw half of the partition's power and the clock tree a quarter.
The lanes take 27.7 mW in the rounds window, the coherent stores 9.3 mW and
the delay lines 6.8 mW (3.8 mW of it clock tree). A scan flop clocked in a
cycle where it holds costs about 4.5 to 5 uW at 115 MHz, against about
0.1 uW behind a closed clock gate. In the rounds window 10.98 mW of the
partition's register power and 4.84 mW of the top's goes to flops that are
clocked in at least 95% of cycles and change in fewer than 2%: the delay
lines' address, data and output words, the boundary copies, the code
stores' read and write registers, the sequencer's delay table and stamps,
the dump unit outside a dump, the incoherent sum and the clamps' dump
registers. The lane accumulators are clocked in 98.1% of cycles, but their
upper bits change only on a carry or borrow out of the lower ones. The
coherent stores' enables are active only for reads and writes whose data
is used. The correlator waits in 1.9% of the cycles of the rounds window
and its lanes are idle in a third of those of the dump window. Run r14
gives the tables by unit and by register.

14.2 Goals of release 2.0
-------------------------

Release 2.0 takes power out of both levels with the function, clocks,
outline, pins and supply taps of release 1.2, as a new implementation from
synthesis. Its goals, on the same workload run, windows, corner, period
and parasitics flow as release 1.2, are given in the following table. They
are goals of the configurations ``corr_sw_lp`` and ``velour_corr_lp`` (and
their dump-window twins), and every limit of release 1.2 still holds.

=====================================  ===========  =========  =========
Figure                                 Release 1.2  Goal       Margin
=====================================  ===========  =========  =========
Partition, rounds window               61.98 mW     52.7 mW    15% below
Partition, dump window                 48.44 mW     41.2 mW    15% below
Top's own standard cells, rounds       8.93 mW      8.03 mW    10% below
Top's own standard cells, dump         9.07 mW      8.16 mW    10% below
=====================================  ===========  =========  =========

The top's own figure in sign-off is its total less its macros, which
leaves out the top's two SRAMs (0.04 mW and 0.39 mW at release 1.2). Run
r15 also gives the top's total less the partition's figure, the SRAMs
included.

14.3 Changes of release 2.0
---------------------------

Each change answers a cause of section 14.1. The changes and the savings
expected from the tables of run r14 before layout are given in the
following table.

===  ============================================  ==================================  ================
No.  Change                                        Cause                               Expected saving
===  ============================================  ==================================  ================
P1   Clock gates on the hold registers of the      Held flops clocked in every cycle   7 to 8 mW
     delay lines, replica window and generator,    (section 14.1)                      partition
     sample select, code and coherent stores,
     dump unit, sequencer, batch buffer and the
     partition's boundary copies
P2   Accumulator high bits behind a gate that      Upper bits clocked in 98% of        2.6 to 3.9 mW
     opens on an exchange, carry or borrow         cycles, changed in few
P3   Replica window head loaded once a slot, and   Head shifted in every cycle         0.2 mW
     read through a counting index
P4   Clock gates on the incoherent sum, the        Held flops of the top               3.5 to 4.1 mW
     clamps' dump registers, the bridges, the                                          top
     snapshot, the timebase and the stream
P5   The incoherent sum's word fields load only    Fields toggled between dump data    in P4
     with a valid word, and its read data only     and zero in every cycle
     after a read of its buffer
===  ============================================  ==================================  ================

The stores' and buffers' memory enables were found to be active only in
cycles whose data is used, so they are unchanged. Skipping the code store's
read of a Galileo channel's next row, which is used in about one slot in
eight, would move ``cs_ack`` at the partition's port and was not done.

14.4 Clock gating
-----------------

Every gate is an instance of the project's clock-gate wrapper on the kit's
latch-based integrated clock gate (``sg13g2_slgcp_1``). Its enable is
exactly the load condition of the registers behind it, and the registers
keep the code of release 1.2 under the gated clock, with their hold arms.
The rules below hold for every gate of release 2.0.

* Reset. Asynchronous resets are those of release 1.2 and act without a
  clock. Every enable comes from registers that the level's reset clears,
  or from ports that are low in reset, so the gates are closed in reset.
  The only exception is the partition's dump copies, whose gate also opens
  on the first edge after a reset (``settled`` low), so that they take the
  values of the dump unit there as in release 1.2.
* Power-up. Registers without a reset are unknown until their first load,
  as in release 1.2. The replica window's head now reads zero before its
  first load, and the code store's read registers hold their reset zero
  before the first read. The lanes and the replica generator never take
  either value then.
* Start and stop. The sequencer's clears at a start and the batch buffer's
  clear while RUN is low are inside their gates' enables. At a stop the
  enables fall as the units go idle, and the registers hold.
* Power-down. The partition's state is lost as in release 1.2, and the
  clamps hold the top's dump registers closed. Nothing in a gate holds
  architectural state.
* Test mode and scan shift. The test enable of every gate is
  ``test_mode | scan_en``, so each gate is open in every cycle, shift and
  capture are those of release 1.2, and the gates need no scan flop. The
  replica window's head index is a new scan flop.

Three registers change shape. The lanes' accumulators keep their low six
bits on the accumulate clock and their ten high bits behind a gate of
their own in each lane. Six bits is the product's width, so a step carries
or borrows at most once, and saturation happens only in such a cycle. The
partition's ``sts_busy`` keeps its low byte ungated and its high 24 bits
behind a gate. The incoherent sum keeps the valid bits of its word
pipeline ungated and loads the word fields only with a valid word.

The gates and the share of clk cycles in which each group receives a clock
edge are given in the following table. The shares were measured in the
workload run of release 2.0 (run r15). Pattern ``*`` stands for every
index, N counts the gates of a row, and the limits hold for every gate of
the row. ``make gating-check`` measures the clock edges of each gate in
both windows in simulation and fails a gate above its row's limit, a gate
that matches no row and a row that matches no gate. The lanes' tap and
accumulate gates, which run whenever the lanes correlate, date from
release 1.0.

=================================================  ==============================  ===============================================  ===  ========  ======  ============  ==========
Gate                                               Registers                       Runs when                                          N  Rounds %  Dump %  Rounds max %  Dump max %
=================================================  ==============================  ===============================================  ===  ========  ======  ============  ==========
``u_sw.u_batch_buffer.g_slot[*].u_gate``           batch slot                      a sample is written to the slot                    6       2.6     2.5             4           4
``u_sw.u_batch_buffer.u_lost_gate``                lost count                      a first sample is dropped                          1       0.0     0.0             1           1
``u_sw.u_batch_buffer.u_stamp_gate``               fill stamp                      a batch's first write, or RUN low while started    1       0.4     0.3             2           2
``u_sw.u_code_store.u_address_gate``               code store addresses            a generator read or an APB access                  1       2.2     1.5             4           3
``u_sw.u_code_store.u_rdata_gate``                 code-store port read data       an APB read completes                              1       0.0     0.0             1           1
``u_sw.u_code_store.u_read_gate``                  code read registers             the cycle after a code read                        1       2.2     1.5             4           3
``u_sw.u_code_store.u_request_gate``               APB request fields              cs_req                                             1       0.0     0.0             1           1
``u_sw.u_code_store.u_write_gate``                 code store write data           an APB write issues                                1       0.0     0.0             1           1
``u_sw.u_coherent_store.u_issue_gate``             port A address and tags         a reload or dump read issues                       1      73.2    60.6            82          68
``u_sw.u_coherent_store.u_out_gate``               reload data                     read data returns                                  1      73.2    60.6            82          68
``u_sw.u_coherent_store.u_tag_gate``               dump tags                       a dump read issues                                 1       0.0    29.5             1          34
``u_sw.u_coherent_store.u_write_gate``             port B address and data         a write-back                                       1      73.2    45.8            82          52
``u_sw.u_config_gate``                             config read data input          cfg_rvalid                                         1       0.0     1.2             1           3
``u_sw.u_delay_line.g_line[*].u_out_gate``         delay-line output word          the cycle after a read of the line                 8       2.8     1.8             5           3
``u_sw.u_delay_line.g_line[*].u_request_gate``     delay-line address and data     a write or read of the line                        8       3.6     2.2             5           4
``u_sw.u_dump_power.u_dump_gate``                  dump output                     a lag's power is complete                          1       0.0    29.5             1          34
``u_sw.u_dump_power.u_hold_gate``                  dump input word                 a dump word arrives                                1       0.0    29.5             1          34
``u_sw.u_dump_power.u_part_gate``                  partial products                an operand is valid                                1       0.0    59.1             1          67
``u_sw.u_dump_power.u_square_gate``                squares                         a partial product is valid                         1       0.0    59.1             1          67
``u_sw.u_dump_power.u_stamp_gate``                 dump stamp                      a dump's first word                                1       0.0     0.1             1           2
``u_sw.u_dump_power.u_sum_gate``                   I square                        the I square of a lag is valid                     1       0.0    29.5             1          34
``u_sw.u_dump_stamp_gate``                         dump stamp port copy            the cycle after the stamp loads                    1       0.0     0.1             1           2
``u_sw.u_lane_array.g_gate[*].u_acc_gate``         accumulator low bits            the lanes correlate                                6      97.8    60.6            99          68
``u_sw.u_lane_array.g_gate[*].u_shadow_gate``      shadow chain                    an exchange or a shadow shift                      6      73.2    45.8            82          52
``u_sw.u_lane_array.g_gate[*].u_shadow_tap_gate``  shadow taps                     the window loads the shadow taps                   6       3.0     1.9             5           4
``u_sw.u_lane_array.g_gate[*].u_tap_gate``         replica taps                    a tap swap or shift                                6      97.8    60.6            99          68
``u_sw.u_lane_array.g_lane[*].u_acc_high_gate``    accumulator high bits           an exchange, carry or borrow                      48      13.9     9.9            17          12
``u_sw.u_power_gate``                              dump port copies                a lag's power is valid, or just after reset        1       0.0    29.5             1          34
``u_sw.u_rdata_gate``                              code-store port read data copy  the store acknowledges                             1       0.0     0.0             1           1
``u_sw.u_replica_gen.g_bank[*].u_carrier_gate``    carrier phase                   its channel's slot ends                            8       0.4     0.3             2           2
``u_sw.u_replica_gen.g_bank[*].u_config_gate``     channel configuration           a configuration response                           8       0.0     0.0             1           1
``u_sw.u_replica_gen.g_bank[*].u_doppler_gate``    Doppler                         a DOPPLER response                                 8       0.0     0.1             1           2
``u_sw.u_replica_gen.g_bank[*].u_phase_gate``      code phase                      its channel's slot ends                            8       0.4     0.3             2           2
``u_sw.u_replica_gen.g_bank[*].u_rate_gate``       code rate                       a CODE_RATE response                               8       0.0     0.0             1           1
``u_sw.u_replica_gen.g_bank[*].u_state_gate``      code generator state            its channel's slot ends                            8       0.4     0.3             2           2
``u_sw.u_replica_gen.u_head_gate``                 code window head                the head stage of a slot                           1       3.0     1.9             5           4
``u_sw.u_replica_gen.u_load_gate``                 working channel state           a slot's state is loaded                           1       3.0     1.9             5           4
``u_sw.u_replica_gen.u_request_gate``              code row request                a slot starts or its row is read                   1       6.1     3.8             8           6
``u_sw.u_replica_window.u_head_gate``              window head                     a tap swap                                         1       3.1     1.8             5           3
``u_sw.u_replica_window.u_prefetch_gate``          prefetch request                a prefetch                                         1       3.1     1.8             5           3
``u_sw.u_replica_window.u_window_gate``            replica window                  a word arrives or an align step                    1      36.5    22.5            42          26
``u_sw.u_request_gate``                            code-store request inputs       cs_req                                             1       0.0     0.0             1           1
``u_sw.u_sample_select.u_batch_gate``              round batch                     a batch is taken                                   1       0.4     0.2             2           2
``u_sw.u_sequencer.u_address_gate``                zero address                    a zero delay or a batch step                       1       0.4     0.2             2           2
``u_sw.u_sequencer.u_batches_gate``                BATCHES                         a start or a round begins                          1       0.4     0.2             2           2
``u_sw.u_sequencer.u_busy_gate``                   BUSY_CYCLES high bits           a start or a low-byte wrap                         1       0.4     0.4             2           2
``u_sw.u_sequencer.u_delay_gate``                  delay table                     a DELAY response                                   1       0.0     0.5             1           2
``u_sw.u_sequencer.u_phase_gate``                  strobe phase                    a strobe                                           1       0.0     0.0             1           1
``u_sw.u_sequencer.u_position_gate``               batch position                  the first strobe or a round begins                 1       0.4     0.2             2           2
``u_sw.u_sequencer.u_stamp_gate``                  epoch stamp                     a start or an epoch's first round                  1       0.0     0.1             1           2
``u_sw.u_sequencer.u_tag_gate``                    config request tags             a config request or answer in flight               1       0.0     3.6             1           5
``u_sw.u_sts_batches_gate``                        BATCHES port copy               the cycle after BATCHES loads                      1       0.4     0.2             2           2
``u_sw.u_sts_busy_gate``                           BUSY_CYCLES port copy           the cycle after its high bits load                 1       0.4     0.4             2           2
``u_sw.u_sts_lost_gate``                           LOST port copy                  the cycle after the lost count loads               1       0.0     0.0             1           1
``u_sw.u_sts_phase_gate``                          strobe phase port copy          the cycle after the phase loads                    1       0.0     0.0             1           1
``u_sw.u_sts_stamp_gate``                          epoch stamp port copy           the cycle after the stamp loads                    1       0.0     0.1             1           2
``u_config_port.u_rdata_gate``                     config port read data           a config read answers                              1       0.0     1.2             1           3
``u_cs_bridge.u_field_gate``                       code-store request fields       a code-store request is taken                      1       0.0     0.0             1           1
``u_cs_bridge.u_rdata_gate``                       code-store read data            the partition acknowledges a read                  1       0.0     0.0             1           1
``u_epoch_timebase.u_length_gate``                 epoch length                    a committed EPOCH_CYCLES is taken                  1       0.0     0.0             1           1
``u_incoherent_sum.g_buffer[*].u_addr_gate``       sum buffer address              its buffer is read or written                      2       9.4    29.5            12          34
``u_incoherent_sum.g_buffer[*].u_din_gate``        sum buffer write data           a sum word is written                              2       0.0    29.5             1          34
``u_incoherent_sum.g_buffer[*].u_dout_gate``       sum buffer read data            the cycle after a read of its buffer               2       9.4     9.7            12          12
``u_incoherent_sum.u_epochs_gate``                 epochs per sum                  a start                                            1       0.0     0.0             1           1
``u_incoherent_sum.u_header_gate``                 sum header fields               a dump word ends a kept sum                        1       0.0     0.1             1           2
``u_incoherent_sum.u_held_gate``                   held dump word                  a dump word arrives in the hold phase              1       0.0    29.5             1          34
``u_incoherent_sum.u_stage_1_gate``                adder stage 1 word              a word is issued to the adder                      1       0.0    29.5             1          34
``u_incoherent_sum.u_stage_2_gate``                adder stage 2 word              stage 1 holds a word                               1       0.0    29.5             1          34
``u_incoherent_sum.u_stage_3_gate``                adder stage 3 word              stage 2 holds a word                               1       0.0    29.5             1          34
``u_incoherent_sum.u_sum_gate``                    sum bookkeeping                 a start, a stop edge or a dump word                1       0.0    29.5             1          34
``u_isolation.u_dump_gate``                        dump port registers             a dump word passes the open clamps                 1       0.0    29.5             1          34
``u_regfile.g_channel[*].g_bank[*].u_gate``        channel configuration bank      an APB write to the bank                          56       0.0     0.0             1           1
``u_regfile.u_cs_addr_gate``                       CS_ADDR                         an APB write to CS_ADDR or a step                  1       0.0     0.0             1           1
``u_regfile.u_cs_hold_gate``                       CS_DATA hold                    the bridge returns a word                          1       0.0     0.0             1           1
``u_regfile.u_in_force_gate``                      input force                     an APB write to the register                       1       0.0     0.0             1           1
``u_regfile.u_incoh_gate``                         incoherent control              an APB write to the register                       1       0.0     0.0             1           1
``u_regfile.u_prdata_gate``                        APB read data                   an APB read                                        1       0.0     0.2             1           2
``u_regfile.u_snap_hold_gate``                     snapshot hold                   a snapshot returns                                 1       0.0     0.2             1           2
``u_status_snapshot.u_data_gate``                  snapshot data                   a snapshot request is taken                        1       0.0     0.1             1           2
``u_steering.g_channel[*].u_gate``                 steering delay of a channel     its new delay is committed                         8       0.0     0.0             1           1
``u_stream_out.g_entry[*].u_gate``                 stream FIFO entry               the entry is written                               4       2.4     2.5             4           4
``u_stream_out.u_out_gate``                        stream output word              a word is issued or taken                          1       9.4     9.7            12          12
``u_stream_out.u_position_gate``                   packet position                 a stream word is issued                            1       9.4     9.7            12          12
=================================================  ==============================  ===============================================  ===  ========  ======  ============  ==========

14.5 Power of release 2.0
-------------------------

Release 2.0 meets every goal of section 14.2. Its power in sign-off's check
on the same workload, windows, corner and parasitics flow as release 1.2 is
given in the following table (run r15).

=====================================  ===========  ===========  ========
Figure                                 Release 1.2  Release 2.0  Goal
=====================================  ===========  ===========  ========
Partition, rounds window               61.98 mW     42.22 mW     52.7 mW
Partition, dump window                 48.44 mW     29.95 mW     41.2 mW
Top's own standard cells, rounds       8.93 mW      3.81 mW      8.03 mW
Top's own standard cells, dump         9.07 mW      4.76 mW      8.16 mW
=====================================  ===========  ===========  ========

In the partition the clock tree fell from 16.70 to 9.22 mW and the
registers from 31.68 to 18.60 mW in the rounds window, and the accumulator
split and the enables added 0.8 mW of combinational logic. The delay lines
saved the most (5.6 mW), then the lanes (3.6 mW) and the shared clock tree
(1.8 mW). At the top the incoherent sum saved 3.6 mW. The coherent stores'
SRAMs (7.6 mW) and the lanes' accumulate and shadow clocks, which run while
the lanes correlate, are now most of what the partition draws. The peak
load for IR drop is the load of section 8.6, and its drop fell on every
rail with the power.

15 Release 3.0: the 64-lag derivative
======================================

15.1 Derivative
---------------

Release 3.0 is release 2.0 with LAGS = 64, the plan's lag count. Its RTL is
release 2.0's sources with a fifth patch, ``eco/05_lags_64.patch``, which sets
LAGS in the shared package. The clocks, modes, port budgets, supplies, tap
counts and pin sides are those of release 2.0. The figures that software
and the chip see change as listed below.

================  ===========  ===========
Figure            Release 2.0  Release 3.0
================  ===========  ===========
ID                0x5643_0130  0x5643_0140
DELAY_MAX         4,049        4,033
Packet words      386          514
Last word index   385          513
Header bits 15:8  48           64
================  ===========  ===========

A DELAY write of 4,034 to 4,049 is therefore rejected by release 3.0. Release 2.0
stays the 48-lag product and is rebuilt exactly, because its sources and
patches do not change. The derivative has an outline of its own at 52% and
2:1, so the chip gets a new floorplan for it.

The memories were sized for 64 lags from release 1.0 on: each coherent store
holds 32 lags of eight channels and each incoherent buffer 512 words. At 64
lags the swap uses every cycle of a slot, and the dump takes 128 cycles a
slot, so this is the schedule that the design was drawn for and that 48 lags
left slack in. Section 15.5 works it through.

15.2 First synthesis
--------------------

The first synthesis of the derivative gave the counts below, beside release
2.0's, macros aside, as sign-off counts them. The lane array was also synthesized alone at both lag counts.

========================  ===========  ===========  ========================
Part                      Release 2.0  Release 3.0  Change
========================  ===========  ===========  ========================
Lane array                22,566       29,992       +7,426 (464 a lane)
Rest of the partition     17,964       17,970       +6
Partition                 40,530       47,962       +7,432
Top                       9,953        9,923        -30
Partition cell area       717,028 um²  830,786 um²  +15.9%
Top cell area             221,706 um²  221,550 um²  -0.1%
========================  ===========  ===========  ========================

Each added lane costs 464 synthesized cells, fewer than the 603 to 642 that
the first synthesis of release 1.0 gave (section 5.5), whose count at 64 lags
also held logic that release 1.1 and later removed. SRAMs are counted apart
(1.048 mm²).

15.3 Outline
------------

The rule of section 10.1 sizes the core from the routed standard cells of
both levels and the SRAMs at 52% utilization and 2:1, with spares recorded
apart. The derivative has no routed levels before its outline is fixed, so
each level's cell area at first synthesis is scaled by release 2.0's ratio of
routed function cells (fill and spares left out) to synthesized cells.

============  =================  ===================  ======  =============
Level         2.0 synthesized    2.0 routed           Ratio   3.0 expected
============  =================  ===================  ======  =============
Partition     717,028 um²        941,249 um²          1.3127  1,090,580 um²
Top           221,706 um²        299,300 um²          1.3500  299,089 um²
============  =================  ===================  ======  =============

   core area = (1.0906 + 0.2991 + 1.0481) / 0.52 = 4.688 mm²

The core height is rounded to whole rows and the width to whole sites, and
the die adds the margins of section 10.1. The outlines are given in the
following table, beside release 2.0's.

======================  ======================  ======================
Outline                 Release 2.0 (um)        Release 3.0 (um)
======================  ======================  ======================
Core                    2,940.96 x 1,470.42     3,061.92 x 1,530.90
Die                     2,944.80 x 1,477.98     3,065.76 x 1,538.46
Die area                4,352,355 um²           4,716,549 um²
Partition               2,292.48 x 1,409.94     2,389.44 x 1,470.42
======================  ======================  ======================

The expected areas fill 52.01% of the derivative's core. The partition grows
by 4.2% in width and 4.3% in height. The die area is within the goal of
5,000,000 um² of the release 3.0 configurations. Spare cells are placed with
the layout as in release 2.0 and are not counted in the 52%.

15.4 Floorplan
--------------

Every coordinate follows from the outline by the scripts of release 2.0,
which find the macros and ports by query. The regions, macro rows and pin
sides are those of section 10.2 to 10.4, as listed below.

================  ==============================================================
Item              Release 3.0
================  ==============================================================
Delay lines       West column of the partition, four face-to-face pairs, the
                  sample port's gap between the second and third pair
Code stores       North and south edges, 70 um east of the delay-line column
Coherent stores   North-east and south-east corners, flush with the east edge
Channels          485 um of the partition's width of 2,389 um are free of
                  macros, against 388 um of 2,292 um in release 2.0
Incoherent        North and south edges of the east fifth, pins facing the
buffers           middle
Pins              Sample port and ``sample_clk`` (6 pins) on the partition's
                  west edge at its middle, the other 338 on its east edge over
                  about 874 um around its middle. The block's sample port on
                  the west edge and its other pins on the east edge
Supply taps       Six VDD_SW and six VSS taps on the top's TopMetal2 straps
                  over the partition, four VDD_AO taps over the east fifth,
                  written from the top's grid by ``make l64-power-sources``
Grid              Pitches and widths of section 11, repeated over the larger
                  outline
Scan              Chains 0 to 5 of about 1,590 flops (1,408 in release 2.0),
                  chain 6 of 65, and chains 7 to 9 at the top
Spares            Boxes of at most 200 um a side as in section 10.5. The trial
                  placement gave 83 groups and 2,721 cells in the partition
                  (1.39% of its core)
================  ==============================================================

Budgets that grow with the die are the clock insertion, the test-mode reset
and the drop of the grid. The port budgets do not change, because the
boundary registers and clamps stay at the partition's edge.

15.5 Schedule at 64 lags
------------------------

The schedule of section 3 is written for any even LAGS, and its figures at
64 lags are worked through below.

Swap. There are 32 lane pairs. The reloads start at u = 31 - LAGS/2 = -1,
so port A reads one pair a cycle from t = 8 to t = 39, pairs 30 down to 0
and then pair 31, whose start value goes from the read register straight
into the accumulators at the next exchange edge (the last-pair bypass). The
chains shift from u = 33 - LAGS/2 = 1, and port B writes channel s - 1's
pairs from t = 11 to t = 42. Port A and port B of both stores are therefore
busy in every cycle of every busy slot, and never on the same channel.

Dump. A dump slot lasts 2 × LAGS = 128 cycles, and port A reads lag m at
t = 8 + 2m, the last at t = 134 and its power word at the port at t = 142.
The last round of an epoch takes 7 × 32 + 128 = 352 cycles and the first of
the next 7 × 128 + 32 = 928, so a dump costs 8 × (128 - 32) = 768 cycles per
epoch (800 with a late strobe, whose insertion also lasts 128 cycles):

   cycles per sample = 8 + 768 / 12,276 = 8.063 (8.065 with a late strobe)

against the goal of 8.2. Section 5.2 then asks for epochs of at least 5,260,
5,479 and 6,137 cycles in its three cases, within MIN_EPOCH_CYCLES = 7,000,
and the batch buffer of section 5.3 holds at most four batches of its six
(the 928-cycle first round ends after batch k + 4's first sample).

Stall rule. The round phase saturates at 1,023 cycles, and a stop pending at
a round boundary inside a dump takes effect once it has. The longest round is
the 928-cycle first round of an epoch, so a round in progress never reaches
the saturation while batches arrive. The margin is 95 cycles, against 319 at
48 lags (704-cycle first round). The late-strobe insertion does not reset the
phase and lasts 128 cycles, so a boundary inside a dump can come as late as
phase 1,023 - 128 = 895 with batches still arriving. The bound therefore acts
only when the sample clock runs at less than 299.77 / 895 = 33.5% of its
rate (32.3% at 48 lags), and section 6.3's "a third of its rate" holds at
64 lags only approximately.

Stop bound. The bound of section 6.3 for a stop without batches does not
depend on LAGS, and the bound for a stop with batches follows the dump's
first round (section 15.6).

Steering. The window address of section 4.2 holds LAGS - 1 as a constant,
so channel 0's new address is formed in S + 5, and S + 7 at the latest, as at
48 lags. The sequencer's assertion checks the bound at every strobe.

Incoherent buffer. A sum holds 8 × 64 = 512 words, so each buffer is full
(384 of 512 words at 48 lags), and the word address channel × LAGS + lag
reaches 511.

Power windows. The windows of section 8.6 start from the strobe and have
fixed lengths, which hold at 64 lags (section 15.6).

15.6 Timing, clocks and bounds
------------------------------

Test-mode reset. In test mode each reset runs from its port past its
synchronizer into every flop, within 8.0 ns of the block's port. The top
keeps 2.5 ns of it to the partition's pins, and the partition's reset tree
has 5.5 ns. Release 2.0 met it by +0.067 ns at the slow corner in shift
mode, the partition's worst setup figure. The derivative's partition is
4.2% wider and 4.3% taller and has 9,603 flops, 1,088 more. The lanes'
registers have no reset, so the core reset still reaches 3,547 flops in
both releases, but over a larger area, and distance alone costs it about
0.10 to 0.25 ns. The plan has two
steps, checked at the trial placement before the outline was fixed.

1. The flow's repair buffers the reset tree at placement, after the clock
   tree and after routing, and the ECO stage repairs shift mode first on
   the extracted wires, as in release 2.0. At the trial placement on the
   derived outline the path from ``rst_n`` had +0.400 ns with estimated
   wires (release 2.0's placement had -1.063 ns at the same stage and ended
   at +0.067 ns).
2. If the routed partition misses, the split of the 8.0 ns is taken from
   the top's measured arrival instead. Release 2.0's top brings ``rst_n`` to
   the partition's pin 0.54 ns after the port in shift mode (0.56 ns from
   the power sequencer in func mode), against its share of 2.5 ns. A split
   of 1.5 ns and 6.5 ns keeps 2.8 times the top's arrival and gives the
   partition 1.0 ns more. It is a change of both levels' constraints for
   release 3.0 alone, checked by flat timing, which holds the whole 8.0 ns.

Clock. The insertion delay must stay within 3.0 ns over all sinks at the
slow corner, and the skew within 0.6 ns. Release 2.0 had at most 2.418 ns and
0.344 ns. The partition's farthest sinks are about 4% farther from its clock
pin, which adds about 0.1 ns.

Stop bound. A stop pending at a round boundary inside a dump takes effect
once the round phase has saturated at 1,023, a 10-bit count whose width and
saturation value do not depend on LAGS, and the drain that follows takes 64
cycles at every LAGS. A stop without batches therefore takes effect within
1,023 + 1 = 1,024 cycles of the request and ``ctl_stopped`` rises within
1,024 + 64 = 1,088 cycles at 64 lags as at 48. A stop with batches waits for
the end of the dump's first round, up to 1,951 cycles at 64 lags (section
6.3). The testbench's and model's figures (STOP_WAIT_PHASE 1,023,
STOP_DRAIN_CYCLES 64, STOP_BOUND_CYCLES 1,088) are those of a stop without
batches, and the derivative's patch leaves them as they are. At 64 lags the
power, stops and stale_enable runs put such a stop 10 to 13 cycles after the
phase saturates (1,003, 989 and 1,010 cycles after the request), as at 48
lags. A trial copy of the model with a bound of 1,279 failed these three
runs (``STATUS.running fell -246 cycles after the phase saturated``).

Power windows. The workload run prints the window times from the strobe:
the dump window from cycle 151 to 1,451 and the rounds window from 1,451 to
3,951. At 64 lags the last dump word comes at cycle 1,039 (783 at 48 lags),
inside the dump window, and the first wait for a batch after the dump at
cycle 5,409 (3,617), so the rounds window holds back-to-back rounds only
(0 wait cycles, against 48 at 48 lags). The dump window at 64 lags holds more
of the dump and less of the rounds after it than at 48 lags, so the two
releases' dump-window figures are not directly comparable.

15.7 Faults found in the plan
-----------------------------

A reading of the plan found three faults before the layout. Each is a row of
the Velour-CORR Design Review, section 7, with the run that covers it.

=================  =========================================================
Fault              Fix
=================  =========================================================
Test-mode reset    The reset tree loses 0.10 to 0.25 ns by distance on the
                   larger partition, against +0.067 ns of slack at 48 lags.
                   The plan of section 15.6 is checked at the trial
                   placement and by sign-off's shift mode on the routed
                   partition
Die bound          The goal of 5,000,000 um² is an estimate from release
                   1.0's count of 603 to 642 cells a lane and is not the rule
                   of section 10.1. The outline is derived by that rule from
                   the derivative's own synthesis (section 15.3) and not
                   sized to the bound, and the goal is then only checked
Stop bound         The plan took the bound of a stop without batches, 1,024
                   and 1,088 cycles, to follow from 48 lags. It does not
                   depend on LAGS, the testbench's figures stay, and the
                   stop runs pass at both lag counts. The bound of a stop
                   with batches follows the dump's first round (section
                   6.3)
=================  =========================================================

15.8 Clock gating at 64 lags
----------------------------

Release 3.0 has the gates of release 2.0 with two more lane groups and 64
high-bit gates, 303 gates in the 83 rows of section 14.4. The shares are
derived from the schedule of sections 3.3 to 3.5 at LAGS = 64, in the
windows of section 8.6 of the workload run, whose strobe arrives 30 cycles
into a round. A dump slot lasts 128 cycles, so the lanes correlate in 532
of the dump window's 1,300 cycles. The 768 cycles that the dump costs take
about 18 rounds to win back, and the rounds window therefore holds
back-to-back rounds only. Every slot reloads and writes back 32 lane pairs, so the gates
of the lanes, the shadow chains and both coherent-store ports are open
through the rounds window. The dump carries 512 words instead of 384, and
the rows that count slots or rounds see fewer of them in the dump window.
The replica window's row gives the largest sample offsets (15 align steps a
slot, 1 and 0 on channels 1 and 2), because the workload draws the delays
at random within a range that moves with LAGS. The high-bit gates' shares
are section 14.4's scaled by the lanes' busy share, since their carries
depend on the samples.

Rows whose shares do not change keep the limits of section 14.4, and so do
the high-bit gates, whose carries vary from lane to lane with the samples
and the correlation peaks by more than the busy share changes. Each other
limit is section 14.4's scaled by the ratio of the shares at 64 and 48
lags, rounded to a whole percent, at least one point above the share and at
most 100. The replica window's limits are at least one point above its
shares.

The gates at 64 lags and the share of clk cycles in which each group
receives a clock edge are given in the following table. Pattern ``*``, N
and the limits are read as in section 14.4, and ``make l64-gating-check``
holds release 3.0's workload run to this table.

=================================================  ==============================  ===============================================  ===  ========  ======  ============  ==========
Gate                                               Registers                       Runs when                                          N  Rounds %  Dump %  Rounds max %  Dump max %
=================================================  ==============================  ===============================================  ===  ========  ======  ============  ==========
``u_sw.u_batch_buffer.g_slot[*].u_gate``           batch slot                      a sample is written to the slot                    6       2.6     2.5             4           4
``u_sw.u_batch_buffer.u_lost_gate``                lost count                      a first sample is dropped                          1       0.0     0.0             1           1
``u_sw.u_batch_buffer.u_stamp_gate``               fill stamp                      a batch's first write, or RUN low while started    1       0.4     0.4             2           2
``u_sw.u_code_store.u_address_gate``               code store addresses            a generator read or an APB access                  1       2.2     1.1             4           3
``u_sw.u_code_store.u_rdata_gate``                 code-store port read data       an APB read completes                              1       0.0     0.0             1           1
``u_sw.u_code_store.u_read_gate``                  code read registers             the cycle after a code read                        1       2.2     1.1             4           3
``u_sw.u_code_store.u_request_gate``               APB request fields              cs_req                                             1       0.0     0.0             1           1
``u_sw.u_code_store.u_write_gate``                 code store write data           an APB write issues                                1       0.0     0.0             1           1
``u_sw.u_coherent_store.u_issue_gate``             port A address and tags         a reload or dump read issues                       1     100.0    60.6           100          68
``u_sw.u_coherent_store.u_out_gate``               reload data                     read data returns                                  1     100.0    60.6           100          68
``u_sw.u_coherent_store.u_tag_gate``               dump tags                       a dump read issues                                 1       0.0    39.4             1          45
``u_sw.u_coherent_store.u_write_gate``             port B address and data         a write-back                                       1     100.0    40.9           100          46
``u_sw.u_config_gate``                             config read data input          cfg_rvalid                                         1       0.0     1.2             1           3
``u_sw.u_delay_line.g_line[*].u_out_gate``         delay-line output word          the cycle after a read of the line                 8       2.8     1.3             5           3
``u_sw.u_delay_line.g_line[*].u_request_gate``     delay-line address and data     a write or read of the line                        8       3.6     1.5             5           3
``u_sw.u_dump_power.u_dump_gate``                  dump output                     a lag's power is complete                          1       0.0    39.4             1          45
``u_sw.u_dump_power.u_hold_gate``                  dump input word                 a dump word arrives                                1       0.0    39.4             1          45
``u_sw.u_dump_power.u_part_gate``                  partial products                an operand is valid                                1       0.0    78.8             1          89
``u_sw.u_dump_power.u_square_gate``                squares                         a partial product is valid                         1       0.0    78.8             1          89
``u_sw.u_dump_power.u_stamp_gate``                 dump stamp                      a dump's first word                                1       0.0     0.1             1           2
``u_sw.u_dump_power.u_sum_gate``                   I square                        the I square of a lag is valid                     1       0.0    39.4             1          45
``u_sw.u_dump_stamp_gate``                         dump stamp port copy            the cycle after the stamp loads                    1       0.0     0.1             1           2
``u_sw.u_lane_array.g_gate[*].u_acc_gate``         accumulator low bits            the lanes correlate                                8     100.0    40.9           100          46
``u_sw.u_lane_array.g_gate[*].u_shadow_gate``      shadow chain                    an exchange or a shadow shift                      8     100.0    40.9           100          46
``u_sw.u_lane_array.g_gate[*].u_shadow_tap_gate``  shadow taps                     the window loads the shadow taps                   8       3.1     1.3             5           3
``u_sw.u_lane_array.g_gate[*].u_tap_gate``         replica taps                    a tap swap or shift                                8     100.0    40.9           100          46
``u_sw.u_lane_array.g_lane[*].u_acc_high_gate``    accumulator high bits           an exchange, carry or borrow                      64      14.2     6.7            17          12
``u_sw.u_power_gate``                              dump port copies                a lag's power is valid, or just after reset        1       0.0    39.4             1          45
``u_sw.u_rdata_gate``                              code-store port read data copy  the store acknowledges                             1       0.0     0.0             1           1
``u_sw.u_replica_gen.g_bank[*].u_carrier_gate``    carrier phase                   its channel's slot ends                            8       0.4     0.2             2           2
``u_sw.u_replica_gen.g_bank[*].u_config_gate``     channel configuration           a configuration response                           8       0.0     0.0             1           1
``u_sw.u_replica_gen.g_bank[*].u_doppler_gate``    Doppler                         a DOPPLER response                                 8       0.0     0.1             1           2
``u_sw.u_replica_gen.g_bank[*].u_phase_gate``      code phase                      its channel's slot ends                            8       0.4     0.2             2           2
``u_sw.u_replica_gen.g_bank[*].u_rate_gate``       code rate                       a CODE_RATE response                               8       0.0     0.0             1           1
``u_sw.u_replica_gen.g_bank[*].u_state_gate``      code generator state            its channel's slot ends                            8       0.4     0.2             2           2
``u_sw.u_replica_gen.u_head_gate``                 code window head                the head stage of a slot                           1       3.1     1.3             5           3
``u_sw.u_replica_gen.u_load_gate``                 working channel state           a slot's state is loaded                           1       3.1     1.3             5           3
``u_sw.u_replica_gen.u_request_gate``              code row request                a slot starts or its row is read                   1       6.2     2.6             8           4
``u_sw.u_replica_window.u_head_gate``              window head                     a tap swap                                         1       3.2     1.2             5           3
``u_sw.u_replica_window.u_prefetch_gate``          prefetch request                a prefetch                                         1       3.1     1.2             5           3
``u_sw.u_replica_window.u_window_gate``            replica window                  a word arrives or an align step                    1      57.0    24.1            59          26
``u_sw.u_request_gate``                            code-store request inputs       cs_req                                             1       0.0     0.0             1           1
``u_sw.u_sample_select.u_batch_gate``              round batch                     a batch is taken                                   1       0.4     0.2             2           2
``u_sw.u_sequencer.u_address_gate``                zero address                    a zero delay or a batch step                       1       0.4     0.2             2           2
``u_sw.u_sequencer.u_batches_gate``                BATCHES                         a start or a round begins                          1       0.4     0.2             2           2
``u_sw.u_sequencer.u_busy_gate``                   BUSY_CYCLES high bits           a start or a low-byte wrap                         1       0.4     0.4             2           2
``u_sw.u_sequencer.u_delay_gate``                  delay table                     a DELAY response                                   1       0.0     0.5             1           2
``u_sw.u_sequencer.u_phase_gate``                  strobe phase                    a strobe                                           1       0.0     0.0             1           1
``u_sw.u_sequencer.u_position_gate``               batch position                  the first strobe or a round begins                 1       0.4     0.2             2           2
``u_sw.u_sequencer.u_stamp_gate``                  epoch stamp                     a start or an epoch's first round                  1       0.0     0.1             1           2
``u_sw.u_sequencer.u_tag_gate``                    config request tags             a config request or answer in flight               1       0.0     3.6             1           5
``u_sw.u_sts_batches_gate``                        BATCHES port copy               the cycle after BATCHES loads                      1       0.4     0.2             2           2
``u_sw.u_sts_busy_gate``                           BUSY_CYCLES port copy           the cycle after its high bits load                 1       0.4     0.4             2           2
``u_sw.u_sts_lost_gate``                           LOST port copy                  the cycle after the lost count loads               1       0.0     0.0             1           1
``u_sw.u_sts_phase_gate``                          strobe phase port copy          the cycle after the phase loads                    1       0.0     0.0             1           1
``u_sw.u_sts_stamp_gate``                          epoch stamp port copy           the cycle after the stamp loads                    1       0.0     0.1             1           2
``u_config_port.u_rdata_gate``                     config port read data           a config read answers                              1       0.0     1.2             1           3
``u_cs_bridge.u_field_gate``                       code-store request fields       a code-store request is taken                      1       0.0     0.0             1           1
``u_cs_bridge.u_rdata_gate``                       code-store read data            the partition acknowledges a read                  1       0.0     0.0             1           1
``u_epoch_timebase.u_length_gate``                 epoch length                    a committed EPOCH_CYCLES is taken                  1       0.0     0.0             1           1
``u_incoherent_sum.g_buffer[*].u_addr_gate``       sum buffer address              its buffer is read or written                      2      10.0    39.4            12          45
``u_incoherent_sum.g_buffer[*].u_din_gate``        sum buffer write data           a sum word is written                              2       0.0    39.4             1          45
``u_incoherent_sum.g_buffer[*].u_dout_gate``       sum buffer read data            the cycle after a read of its buffer               2      10.0    10.0            12          12
``u_incoherent_sum.u_epochs_gate``                 epochs per sum                  a start                                            1       0.0     0.0             1           1
``u_incoherent_sum.u_header_gate``                 sum header fields               a dump word ends a kept sum                        1       0.0     0.1             1           2
``u_incoherent_sum.u_held_gate``                   held dump word                  a dump word arrives in the hold phase              1       0.0    39.4             1          45
``u_incoherent_sum.u_stage_1_gate``                adder stage 1 word              a word is issued to the adder                      1       0.0    39.4             1          45
``u_incoherent_sum.u_stage_2_gate``                adder stage 2 word              stage 1 holds a word                               1       0.0    39.4             1          45
``u_incoherent_sum.u_stage_3_gate``                adder stage 3 word              stage 2 holds a word                               1       0.0    39.4             1          45
``u_incoherent_sum.u_sum_gate``                    sum bookkeeping                 a start, a stop edge or a dump word                1       0.0    39.4             1          45
``u_isolation.u_dump_gate``                        dump port registers             a dump word passes the open clamps                 1       0.0    39.4             1          45
``u_regfile.g_channel[*].g_bank[*].u_gate``        channel configuration bank      an APB write to the bank                          56       0.0     0.0             1           1
``u_regfile.u_cs_addr_gate``                       CS_ADDR                         an APB write to CS_ADDR or a step                  1       0.0     0.0             1           1
``u_regfile.u_cs_hold_gate``                       CS_DATA hold                    the bridge returns a word                          1       0.0     0.0             1           1
``u_regfile.u_in_force_gate``                      input force                     an APB write to the register                       1       0.0     0.0             1           1
``u_regfile.u_incoh_gate``                         incoherent control              an APB write to the register                       1       0.0     0.0             1           1
``u_regfile.u_prdata_gate``                        APB read data                   an APB read                                        1       0.0     0.2             1           2
``u_regfile.u_snap_hold_gate``                     snapshot hold                   a snapshot returns                                 1       0.0     0.2             1           2
``u_status_snapshot.u_data_gate``                  snapshot data                   a snapshot request is taken                        1       0.0     0.1             1           2
``u_steering.g_channel[*].u_gate``                 steering delay of a channel     its new delay is committed                         8       0.0     0.0             1           1
``u_stream_out.g_entry[*].u_gate``                 stream FIFO entry               the entry is written                               4       2.5     2.5             4           4
``u_stream_out.u_out_gate``                        stream output word              a word is issued or taken                          1      10.0    10.0            12          12
``u_stream_out.u_position_gate``                   packet position                 a stream word is issued                            1      10.0    10.0            12          12
=================================================  ==============================  ===============================================  ===  ========  ======  ============  ==========

15.9 Results of release 3.0
---------------------------

The derivative's layouts meet every target of release 2.0 (run r16). The
main figures are given in the following table, beside release 2.0's (run
r15).

=========================================  =====================  =====================
Figure                                     Release 2.0            Release 3.0
=========================================  =====================  =====================
Worst setup, partition (shift, slow)       +0.067 ns              +0.410 ns
Worst setup, top                           +0.718 ns              +0.613 ns
Worst hold, partition and top (fast)       +0.068 and +0.072 ns   +0.038 and +0.066 ns
clk insertion and skew, slow corner        2.418 and 0.344 ns     2.514 and 0.463 ns
Static drop, partition VDD_SW (rounds)     0.315%                 0.471%
Cycles per sample                          8.05                   8.07
Function cells and SRAMs in the core       52.93%                 51.76%
Partition power, rounds and dump windows   42.22 and 29.95 mW     62.86 and 32.25 mW
Top's own cells, rounds and dump windows   3.81 and 4.76 mW       3.76 and 5.01 mW
Partition power per lag, rounds window     0.880 mW               0.982 mW
=========================================  =====================  =====================

The partition's power grows by 49% for 33% more lags, because the swap
uses every cycle of a slot at 64 lags: a lane draws 0.586 mW against
0.503 mW, and the coherent stores 15.90 mW against 9.18 mW. Release 3.0
has no power goal of its own.
