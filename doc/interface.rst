======================
Velour-CORR Interface
======================

1 Interfaces
============

Velour-CORR (top level ``velour_corr``) is seen through a sample port, an
APB4 register port, a power handshake with the chip regulator, an
AXI4-Stream waveform output and an epoch strobe. The switched partition
``corr_sw`` is a hardened block inside it, and its ports are given in
section 12 for its own verification. The values that the block computes are
defined in the Velour-CORR Specification, section 2.

LAGS is 48 at present, and may be set to an even value from 48 to 64.
Figures that depend on it are given for 48.

2 Top-level ports
=================

The ports of ``velour_corr`` are listed below. All resets are active low. The
value in reset is the value while the reset of the port's own clock domain is
asserted. The APB outputs take their reset values on the third ``pclk`` edge
after ``presetn`` falls (section 10).

=============  ===  =====  ==========  ===========  ===================================
Port           Dir  Width  Clock       Reset value  Function
=============  ===  =====  ==========  ===========  ===================================
clk            in   1                               Core clock, 115 MHz
rst_n          in   1      async                    clk domain reset
pclk           in   1                               APB clock, 50 MHz
presetn        in   1      async                    pclk domain reset
sample_clk     in   1                               Sample clock, 12.276 MHz, west edge
sample_rst_n   in   1      async                    sample_clk domain reset, west edge
sample_i       in   2      sample_clk               {sign, magnitude}, west edge
sample_q       in   2      sample_clk               {sign, magnitude}, west edge
s_apb_paddr    in   12     pclk                     Byte address, bits 1:0 ignored
s_apb_psel     in   1      pclk
s_apb_penable  in   1      pclk
s_apb_pwrite   in   1      pclk
s_apb_pwdata   in   32     pclk
s_apb_pstrb    in   4      pclk                     Must be 4'hF on a write
s_apb_pprot    in   3      pclk                     Ignored
s_apb_prdata   out  32     pclk        0
s_apb_pready   out  1      pclk        0
s_apb_pslverr  out  1      pclk        0
pwr_sw_req     out  1      pclk        0 (rst_n)    1 requests VDD_SW on
pwr_sw_ack     in   1      pclk                     1 when VDD_SW is good, 0 when off
m_axis_tdata   out  32     clk         0
m_axis_tvalid  out  1      clk         0
m_axis_tlast   out  1      clk         0
m_axis_tready  in   1      clk
epoch_strobe   out  1      clk         0            One-cycle pulse per epoch, from a
                                                    register
test_mode      in   1      static                   0 in function
scan_en        in   1      static                   0 in function
scan_in        in   10     shift                    Chains 0 to 9
scan_out       out  10     shift                    Chains 0 to 9
=============  ===  =====  ==========  ===========  ===================================

``pwr_sw_req`` is reset by ``rst_n`` (through a synchronizer into pclk) and
not by ``presetn``.

3 Sample port
=============

A sample is taken on every rising edge of ``sample_clk`` while the correlator
is running. The value of each component is
(sign ? -1 : +1) × (magnitude ? 3 : 1). Samples are discarded while the
correlator is idle or waiting for its starting strobe. The starting strobe is
the first epoch strobe after the partition has fetched its configuration,
about 45 clk cycles after the start, and a strobe within that time is
ignored. Sample 0 is the sample taken on the second rising edge of
``sample_clk`` after the sample side is enabled at the start of the cycle
after the starting strobe, 1 to 2 ``sample_clk`` periods (and at most one clk
cycle) after the strobe (Velour-CORR Specification, section 6.1).
The port has no handshake. It takes no sample while ``sample_rst_n`` or the
partition reset is asserted, or while VDD_SW is off.

4 APB port
==========

The port is an APB4 completer on ``pclk``. A transfer has a setup phase and
one or more access phases. Registers without wait states answer in the first
access phase (``s_apb_pready`` high). The snapshot registers and CS_DATA cross
into clk and insert wait states, at most 16 ``pclk`` cycles. ``s_apb_pslverr``
is valid with ``s_apb_pready``.

A write that ends with PSLVERR changes nothing. A read that ends with PSLVERR
returns 0. Unused bits of a register read as 0 and are ignored on a write.
``s_apb_pprot`` is ignored, and ``s_apb_paddr[1:0]`` is ignored.

5 Register map
==============

5.1 Map
-------

The registers are listed below with their byte addresses. The reset is
``presetn`` unless stated. "Static" registers can be written only while the
correlator is stopped, which means CTRL.RUN is 0, no change of RUN is still
on its way to the partition, and the partition is idle. "Staging" registers
feed the steering commit (section 5.4).

================  ==============  =======  ===========  ====================================
Address           Name            Access   Reset        Contents
================  ==============  =======  ===========  ====================================
0x000             ID              RO       0x5643_0130  {16'h5643, 8'h01, LAGS}
0x004             CTRL            RW       0            [0] RUN
0x008             STATUS          RO                    Status, section 5.2
0x00C             POWER           RW       0            [0] ON
0x010             EPOCH_CYCLES    RW       0x0001_C138  Epoch length in clk cycles (115,000)
0x014             INCOH_EPOCHS    Static   1            [7:0] epochs per sum, 1 to 255
0x018             ARM             RW       0            [7:0] one bit per channel
0x020             LOST_SAMPLES    RO, W                 [15:0]
0x024             DROPPED_SUMS    RO, W                 [31:0]
0x028             DISCARDED_SUMS  RO, W                 [31:0]
0x02C             EPOCH_STAMP     RO, W                 [31:0]
0x030             STROBE_PHASE    RO, W                 [9:0]
0x034             BUSY_CYCLES     RO, W                 [31:0]
0x038             BATCHES         RO, W                 [31:0]
0x040             CS_ADDR         RW       0            [10:0]
0x044             CS_DATA         RW, W                 [31:0]
0x100 + 0x20 × c  CH_CFG[c]       Static   0            [0] system, [12:8] PRN - 1
0x104 + 0x20 × c  CODE_RATE[c]    Static   0            Chips per sample
0x108 + 0x20 × c  CODE_PHASE[c]   Static   0            {chip[11:0], frac[19:0]}
0x10C + 0x20 × c  CA_STATE[c]     Static   0x000F_FFFF  [19:0] {G2, G1}
0x110 + 0x20 × c  CARR_PHASE[c]   Static   0            Carrier phase
0x114 + 0x20 × c  DELAY[c]        Staging  32           [11:0] samples
0x118 + 0x20 × c  DOPPLER[c]      Staging  0            Carrier phase step
0x11C + 0x20 × c  reserved        RO       0
================  ==============  =======  ===========  ====================================

"W" marks registers with wait states. c is the channel, 0 to 7. Every other
address is unmapped: 0x01C, 0x03C, 0x048 to 0x0FC and 0x200 to 0xFFC.

5.2 Control and status
----------------------

The control and status fields are given below.

====================  =====  ================================================
Field                 Bits   Meaning
====================  =====  ================================================
CTRL.RUN              0      1 runs the correlator. The correlator starts
                             whenever it is idle with RUN set and its sample
                             side out of reset, so every RUN after reset,
                             power-up or a stop is a start, and so is the
                             end of a ``sample_rst_n`` while RUN is set.
                             From release 1.2 a start also waits until the
                             sample side has seen the last stop, which needs
                             ``sample_clk`` (section 11).
                             Clearing it requests a stop. Cleared by any
                             power-down and by ``rst_n``
POWER.ON              0      1 requests VDD_SW on, 0 off. Cleared by
                             ``rst_n``. The sequencer acts on it whenever it
                             finishes a sequence
STATUS.powered        0      The sequencer is on (VDD_SW good, clamps open)
STATUS.sequencing     1      A power-up or power-down is in progress,
                             including the wait for ``pwr_sw_ack`` low after
                             a reset
STATUS.running        2      RUN is set, or the partition is not yet idle
                             after RUN was cleared (until the stop has
                             taken effect)
STATUS.arm_pending    3      Some ARM bit is set
STATUS.epoch_pending  4      EPOCH_CYCLES differs from the length in force
                             in the timebase and waits for its commit
====================  =====  ================================================

STATUS (but for arm_pending), CTRL and POWER read the values of one pclk cycle
earlier, and the PSLVERR conditions of section 6 on STATUS.powered,
STATUS.epoch_pending, the stopped state and the clk domain's reset use the same
values.

After a reset STATUS.sequencing reads 1 until the sequencer is off. A reset of
one domain alone can leave EPOCH_CYCLES and the timebase with different
lengths, because ``presetn`` returns the register to 115,000 and ``rst_n``
returns the timebase to 115,000. The register's value is then committed at the
next strobe, and EPOCH_CYCLES writes are refused until then.

5.3 Epoch and sum
-----------------

EPOCH_CYCLES is the distance between two epoch strobes in clk cycles. A
written value is committed at the next strobe, and the epoch after that strobe
has the new length. A value equal to the length in force needs no commit.
INCOH_EPOCHS is the number of epochs in a sum. It is read at each start.

5.4 Steering
------------

DELAY[c] and DOPPLER[c] are staging values. Writing 1 to bit c of ARM arms
channel c. At the next epoch strobe the armed values are copied into the
channel's active registers, and the channel's ARM bit reads 0 once the copy
has been acknowledged in pclk. Writing 0 to an ARM bit has no effect. The
active registers reset to DELAY 32 and DOPPLER 0 on ``rst_n``.

DELAY is in samples, from DELAY_MIN = 32 to DELAY_MAX = 4,097 - LAGS (4,049).
DOPPLER is the signed carrier phase step per sample in cycles × 2^32.

5.5 Channel configuration
-------------------------

The static channel fields are given below. They are read by the partition at
each start.

==============  ======  =======================================================
Register        Bits    Meaning
==============  ======  =======================================================
CH_CFG          0       System: 0 GPS C/A, 1 Galileo E1
CH_CFG          12:8    PRN - 1 (GPS PRN 1 to 32)
CODE_RATE       31:0    Code rate in chips per sample, 0.32 unsigned, at most
                        32'h4000_0000 (0.25)
CODE_PHASE      31:20   Chip at sample 0, at most 4,091
CODE_PHASE      19:0    Upper 20 bits of the chip fraction at sample 0
CA_STATE        9:0     G1 at sample 0, bit 0 is stage 1
CA_STATE        19:10   G2 at sample 0
CARR_PHASE      31:0    Carrier phase at sample 0, cycles × 2^32
==============  ======  =======================================================

5.6 Snapshot registers
----------------------

The snapshot registers read a value from the clk domain through a
request-acknowledge crossing. The value is taken at one clk edge, so a 32-bit
count is always coherent. They are listed below.

===============  ========  ===================================================
Register         Source    Meaning
===============  ========  ===================================================
LOST_SAMPLES     SW        Samples lost since the partition reset, in whole
                           batches of 32, saturating at 65,535
DROPPED_SUMS     AO        Sums dropped because their buffer was still full,
                           saturating
DISCARDED_SUMS   AO        Open sums discarded when the correlator stopped,
                           saturating
EPOCH_STAMP      SW        Stamp of the first batch of the epoch in flight
STROBE_PHASE     SW        Round phase at the last strobe, saturating at 1,023
BUSY_CYCLES      SW        Core cycles spent in rounds since the last start,
                           late-strobe insertions included, the start
                           insertion and waits excluded
BATCHES          SW        Batches correlated since the last start
===============  ========  ===================================================

Registers with source SW come from the partition. The AO counters are reset
by ``rst_n``, and the SW values by the partition reset.

A sum is open from the first word of its first dump until the last word of
its last dump. When the correlator stops, for whatever reason (RUN cleared, a
power-down, ``presetn``, any reset of the partition or ``sample_rst_n``), the
open sum is discarded and counted in DISCARDED_SUMS. A sum that has not yet
received a dump word is not open. The epoch in flight is lost as well, but it
is not a sum and is not counted. With INCOH_EPOCHS 1 an ordinary stop, which
never falls inside a dump, therefore leaves the count unchanged, while a
reset that cuts a dump counts the sum it was writing. So does a stop that
waited inside a dump for a batch that did not come (release 1.1, see section
12.3). A sum that is being
dropped for a full buffer is counted in DROPPED_SUMS only.

5.7 Code-store access
---------------------

CS_ADDR holds a word address {store, row[8:0], half}. Store 0 is E1-B and
store 1 is E1-C, and half 0 is bits 31:0 of the 64-bit row, half 1 bits 63:32.
A read or write of CS_DATA accesses the word at CS_ADDR, and CS_ADDR then
increments, wrapping from 2,047 to 0. An access that ends with PSLVERR does
not increment it. Channel c's code occupies rows 64c to 64c + 63, chip 64r + j
of the channel at bit j of row 64c + r. The code stores lose their contents
when VDD_SW is off.

6 Error responses
=================

Every case in which a transfer ends with PSLVERR is listed below. No other
transfer ends with PSLVERR.

====================================  =======================================
Access                                Condition for PSLVERR
====================================  =======================================
Any write                             ``s_apb_pstrb`` is not 4'hF
Any access                            Unmapped address
Write to ID, STATUS, a snapshot       Always
register or a reserved word
CTRL write with RUN = 1               STATUS.powered is 0
EPOCH_CYCLES write                    Value below 7,000 (MIN_EPOCH_CYCLES),
                                      or STATUS.epoch_pending is 1
INCOH_EPOCHS write                    Bits 7:0 are 0, or not stopped
CH_CFG, CA_STATE, CARR_PHASE write    Not stopped
CODE_RATE write                       Value above 32'h4000_0000, or not
                                      stopped
CODE_PHASE write                      Bits 31:20 above 4,091, or not stopped
DELAY write                           The 32-bit value is outside 32 to
                                      DELAY_MAX, or the channel's ARM bit is 1
DOPPLER write                         The channel's ARM bit is 1
CS_DATA read or write                 STATUS.powered is 0, not stopped, or
                                      the clk domain is in reset
LOST_SAMPLES, EPOCH_STAMP,            STATUS.powered is 0, or the clk domain
STROBE_PHASE, BUSY_CYCLES, BATCHES    is in reset
read
DROPPED_SUMS, DISCARDED_SUMS read     The clk domain is in reset
CS_DATA or snapshot access            ``rst_n`` is asserted during its wait
                                      states, before the pclk cycle that
                                      ends them
====================================  =======================================

Writes to CTRL with RUN = 0, to POWER, ARM and CS_ADDR, and reads of every
mapped register not listed above always complete without error.

7 Power handshake
=================

``pwr_sw_req`` high asks the regulator for VDD_SW, and low lets it remove
VDD_SW. The regulator raises ``pwr_sw_ack`` when VDD_SW is good and lowers it
when VDD_SW is off. ``pwr_sw_ack`` passes a two-flop synchronizer, so it may
change at any time. The regulator raises ``pwr_sw_ack`` only while
``pwr_sw_req`` is high. The block waits for each answer as long as it takes. It
never takes a high ``pwr_sw_ack`` as the answer to a request unless it has
seen ``pwr_sw_ack`` low since its last reset or power-down, and after
``pwr_sw_req`` falls it counts ``pwr_sw_ack`` as low only from the third
``pclk`` cycle on, so that an answer to the withdrawn request is seen first.
The sequences are
given in the Velour-CORR Specification, section 8. In test_mode
``pwr_sw_req`` is held high.

8 Waveform stream
=================

8.1 Transfer rules
------------------

``m_axis_*`` is an AXI4-Stream source on clk with TDATA, TVALID, TREADY and
TLAST only. A word is transferred on a clk edge with TVALID and TREADY both
high. Once TVALID is high it stays high, with TDATA and TLAST stable, until
the word is taken. TVALID never waits for TREADY. The source sends up to one
word a cycle. TREADY may be held low for any time. The words of a packet are
then kept and no word is lost, but later sums may be dropped (section 11).

8.2 Packet
----------

A packet carries one finished sum in 2 + 8 × LAGS words (386), as listed
below.

================================  ===========================================
Word                              Contents
================================  ===========================================
0                                 Header
1                                 Stamp of the first batch of the sum's first
                                  epoch
2 + c × LAGS + k                  Sum of channel c, lag k, 32 bits unsigned,
                                  saturating
1 + 8 × LAGS (385)                Last word, channel 7, lag LAGS - 1, with
                                  TLAST
================================  ===========================================

The header fields are given below.

=====  ===========================================================
Bits   Meaning
=====  ===========================================================
31:24  8'hC5
23:16  Epochs in the sum (INCOH_EPOCHS at the sum's start)
15:8   LAGS
7:3    0
2      Samples were lost during the sum
1      Some word of the sum saturated
0      Partial: the sum holds the first epoch after a start
=====  ===========================================================

Packets leave in the order of their sums, alternating between buffers 0
and 1.

9 Epoch strobe
==============

``epoch_strobe`` is high for one clk cycle every EPOCH_CYCLES cycles, from a
register. It runs whenever ``rst_n`` is released, also while VDD_SW is off or
the correlator is stopped. The partition sees the strobe in the same cycle as
the port, and the steering commit of an epoch happens on the edge that ends
the strobe's cycle. After ``rst_n`` the first strobe rises on the
115,002nd rising edge of clk after ``rst_n`` rises, 115,000 cycles (the
flight length) after its synchronizer releases the timebase, and the length
held in EPOCH_CYCLES applies from that strobe on.

10 Resets at the ports
======================

Each reset can be asserted alone at any time, also in the middle of a
transfer. No port accepts a transfer while the logic behind it is in reset.
The table below gives what each reset does at the ports.

==============  =============================================================
Reset           Port behaviour
==============  =============================================================
presetn         APB: the register file takes the reset three ``pclk``
                edges after it falls and releases it five ``pclk`` edges
                after it rises (its two-flop synchronizer and three retiming
                flops). In between, ``s_apb_pready`` is low and no transfer
                completes. A transfer answered before that edge completes
                as usual, and its register then takes its reset value. A
                transfer that starts later, up to the first cycle after
                ``presetn`` rises, is held with wait states and then
                answered as usual. All registers return to their reset
                values.
                Power: the sequencer powers down with no stop, from the
                release of ``presetn`` (Velour-CORR Specification, section
                8.5). ``pwr_sw_req`` falls only after the clamps are
                engaged. Stream and epoch strobe: unaffected, a packet in
                progress is completed
rst_n           Stream: TVALID and TLAST fall at once. A packet in progress
                is cut without TLAST and its sum is lost, so the sink must
                drop a packet cut by ``rst_n``. Epoch strobe: low, and the
                timebase restarts at the release. Power: ``pwr_sw_req``
                falls, VDD_SW goes off, and CTRL.RUN and POWER.ON are
                cleared. APB: every register on pclk works. Accesses that
                need the clk domain end with PSLVERR while it is in reset,
                and for at most 6 ``pclk`` cycles after ``rst_n`` rises,
                until its release is seen in pclk. One whose wait states
                end on the first ``pclk`` edge after ``rst_n`` falls ends
                with its data, read before the reset
sample_rst_n    Sample port: no sample is taken while it is asserted. A
                running correlator stops at once, discarding the epoch in
                flight and the open sum (section 5.6). With CTRL.RUN still 1
                it starts again when the release is seen, and correlates
                from its starting strobe with a partial epoch 0 and stamp 0
                (section 3). Other ports: unaffected
Partition       Inside the block only. The partition ports hold their reset
reset           values (section 12), and the top sends no ``cs_req`` and
                holds ``ctl_run`` low. At the block's ports this shows as
                VDD_SW off
==============  =============================================================

11 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
below.

=====================================  ======================================
Requests                               Outcome
=====================================  ======================================
CS_DATA access and the generator's     CS_DATA is refused unless stopped, so
code-store reads                       they do not meet in operation. If they
                                       meet in one cycle, the generator's
                                       read goes first and the APB access one
                                       cycle later, with the same result
Static register write and the          Static writes are refused unless
partition's config reads               stopped, and static fields are served
                                       to the partition only while
                                       ``ctl_run`` is high. They never meet
DELAY or DOPPLER write and the         The write is refused while the
commit at a strobe                     channel's ARM bit is 1, so the copied
                                       values are always the armed ones
ARM write close to a strobe            The order is free. The channel is
                                       committed at that strobe or at the
                                       next, exactly once, and ARM shows it
                                       until then
EPOCH_CYCLES write close to a strobe   The order is free. The length is
                                       committed at that strobe or the next,
                                       and STATUS.epoch_pending shows it until
                                       then. A second write is refused
Commit and the partition's reads of    The commit is done on the edge that
the active steering                    ends the strobe's cycle, before the
                                       partition's first read for the new
                                       epoch reaches the top, so every such
                                       read sees the committed values
Dump into a buffer that is still       The whole new sum is dropped and
full (not yet completely read out)     counted in DROPPED_SUMS. The next sum
                                       tries the same buffer
Dump into one buffer and readout of    Independent, each buffer has its own
the other                              port
Readout held by TREADY low             The readout waits with no word lost.
(overrun)                              A sum that needs the buffer meanwhile
                                       is dropped as above
RUN cleared and set again before the   The stop takes effect and is followed
stop took effect                       by a start. STATUS.running stays 1
                                       throughout
Stop or power-down during a dump or    The dump is finished first, and the
after a strobe not yet acted on        stop takes effect at the next round
                                       boundary outside a dump. In release
                                       1.1, if no batch comes, the stop
                                       takes effect once no round has begun
                                       for 1,023 cycles, the dump is
                                       discarded and the open sum is counted
                                       in DISCARDED_SUMS (section 12.3)
POWER written during a sequence        The sequence in progress finishes and
                                       the sequencer then acts on POWER.ON.
                                       A power-up still waiting for
                                       ``pwr_sw_ack`` is abandoned when
                                       POWER.ON is cleared
CTRL write with RUN = 1 directly       It can end without PSLVERR. The
after a POWER.ON = 0 write             power-down clears RUN, so no start
                                       follows
Strobe while the partition waits to    The strobe starts the correlation and
start                                  commits the steering
RUN set after a stop that the sample   Release 1.2: the start waits until
side has not seen (``sample_clk``      ``sample_clk`` runs, at most two
stopped from before the stop)          sample periods and 4 cycles after its
                                       first rising edge, and then takes the
                                       first strobe after its config fetch.
                                       Meanwhile STATUS.running reads 1,
                                       nothing is dumped and the counters
                                       keep their values. Releases 1.0 and
                                       1.1 start at once, and if
                                       ``sample_clk`` returns after the
                                       strobe no batch is correlated
                                       (Velour-CORR Design Review, row E9)
=====================================  ======================================

12 Partition ports
==================

12.1 Port list
--------------

The ports of ``corr_sw`` are listed below. Every port except the clocks,
resets and test inputs is registered on the partition side, and the top
registers its side of every clk port too. The clamp value is the value of an output while the
clamps are engaged.

============  ===  =====  ==========  =====  =====  =====================================
Port          Dir  Width  Clock       Reset  Clamp  Function
============  ===  =====  ==========  =====  =====  =====================================
clk           in   1
sample_clk    in   1
rst_n         in   1      async                     Core reset, the AND of ``rst_n`` and
                                                    the sequencer's release
sample_rst_n  in   1      async                     Sample-side reset, the AND of
                                                    ``sample_rst_n`` and the release
test_mode     in   1      static
scan_en       in   1      static
scan_in       in   7      shift                     Chains 0 to 6
scan_out      out  7      shift              0      Chains 0 to 6
sample_i      in   2      sample_clk                From the top's port buffers
sample_q      in   2      sample_clk                From the top's port buffers
cfg_req       out  1      clk         0      0      Request one config word
cfg_addr      out  6      clk         0      0      {channel, field}
cfg_rdata     in   32     clk                       The word
cfg_rvalid    in   1      clk                       With the word
ctl_run       in   1      clk                       Level, correlate
ctl_epoch     in   1      clk                       One-cycle epoch strobe
ctl_stopped   out  1      clk         1      1      Level, correlator idle
cs_req        in   1      clk                       One-cycle access request
cs_we         in   1      clk                       1 write, 0 read
cs_addr       in   11     clk                       {store, row, half}
cs_wdata      in   32     clk
cs_ack        out  1      clk         0      0      One-cycle, access done
cs_rdata      out  32     clk         0      0      Read data, with cs_ack
dump_valid    out  1      clk         0      0      One power word
dump_ch       out  3      clk         0      0      Channel
dump_lag      out  6      clk         0      0      Lag
dump_power    out  32     clk         0      0      I² + Q²
dump_first    out  1      clk         0      0      Channel 0, lag 0 of a dump
dump_last     out  1      clk         0      0      Channel 7, lag LAGS - 1 of a dump
dump_partial  out  1      clk         0      0      Dump of the first epoch after a start
dump_stamp    out  32     clk         0      0      Stamp of the dumped epoch
sts_lost      out  16     clk         0      0      LOST_SAMPLES
sts_stamp     out  32     clk         0      0      EPOCH_STAMP
sts_phase     out  10     clk         0      0      STROBE_PHASE
sts_busy      out  32     clk         0      0      BUSY_CYCLES
sts_batches   out  32     clk         0      0      BATCHES
============  ===  =====  ==========  =====  =====  =====================================

The partition has 344 pins. Its 247 output bits each pass one clamp cell.

12.2 Config port
----------------

The partition reads one 32-bit word per request. ``cfg_addr`` is
{channel[2:0], field[2:0]}, with the fields listed below. A request may be
sent in every cycle. The word arrives in the partition's input register
exactly three cycles after the request left its output register, with
``cfg_rvalid``.

=====  ============  =====================================================
Field  Word          Source
=====  ============  =====================================================
0      CH_CFG        APB register, 0 while ``ctl_run`` is low
1      CODE_RATE     APB register, 0 while ``ctl_run`` is low
2      CODE_PHASE    APB register, 0 while ``ctl_run`` is low
3      CA_STATE      APB register, 0 while ``ctl_run`` is low
4      CARR_PHASE    APB register, 0 while ``ctl_run`` is low
5      DELAY         Active steering register, bits 11:0
6      DOPPLER       Active steering register
7      0
=====  ============  =====================================================

12.3 Control port
-----------------

``ctl_run`` is the synchronized CTRL.RUN. The partition starts whenever it is
idle, ``ctl_run`` is high and its sample side is out of reset. A falling
``ctl_run`` requests a stop, which is held until it takes effect.

``ctl_epoch`` is high for one cycle per epoch strobe. The timebase sends it
two cycles ahead of ``epoch_strobe``, so it is at the partition's pin one
cycle before ``epoch_strobe`` is high at the block's port, and in the
partition's input register in the same cycle.

``ctl_stopped`` is 1 while the correlator is idle (after reset and after a
stop has taken effect) and 0 from a start until a stop takes effect. It rises
64 cycles after the stop takes effect, when the pipeline has drained.

A stop requested inside a dump waits for the batch that the dump's first
round needs. In release 1.1 the wait ends once no round has begun for 1,023
cycles, so without batches ``ctl_stopped`` rises at most 1,088 cycles after
a falling ``ctl_run`` reaches the partition. While batches arrive, a stop
requested as the last round of an epoch begins waits for the end of the
dump's first round, and ``ctl_stopped`` rises at most 1,023 + 320 + 7 ×
(2 × LAGS - 32) cycles after the request (1,791 at 48 lags, 2,015 at 64). A
stop that ends the wait this way discards the dump, and the dump port stops
after the channels already sent. The outcome of a returning sample clock, a
new RUN, a strobe or a reset within the bound is given in the Velour-CORR
Specification, section 6.3. In release 1.0 the wait has no bound, and a
power-down through POWER.ON hangs if ``sample_clk`` has stopped.

12.4 Code-store port
--------------------

``cs_req`` starts one access with ``cs_we``, ``cs_addr`` and ``cs_wdata``. A
write changes only the addressed half row. ``cs_ack`` answers a fixed number
of cycles later, one more if the access meets a generator read, with
``cs_rdata`` for a read. The top sends a request only
when the previous one has been answered, and only while the correlator is
idle and the partition is powered and out of reset.

12.5 Dump port
--------------

A dump sends LAGS power words per channel, channel 0 first, lags in
increasing order, at most one word every second cycle. ``dump_ch``,
``dump_lag``, ``dump_power``, ``dump_first``, ``dump_last``,
``dump_partial`` and ``dump_stamp`` are valid with ``dump_valid``. A dump is
never cut short except by a reset or power-down of the partition, or in
release 1.1 by a stop that found no batch (section 12.3).

12.6 Status port
----------------

The ``sts_`` outputs are levels that are valid in every cycle. BUSY_CYCLES
and BATCHES count from the last start, and hold their values while the
correlator is stopped. All are 0 after the partition reset.

13 Clock gating
===============

From release 2.0 most registers of both levels are clocked through clock
gates that open only in the cycles in which those registers load (Velour-CORR
Specification, section 14.4). Every port of the block and of the partition
behaves as in release 1.2 in every cycle and every mode. The gates change
nothing that software or the chip sees, apart from the supply current.

The behaviour of the gates at each event is given in the following table.

==========================  ================================================
Event                       Gates
==========================  ================================================
Reset (``rst_n``,           Closed. Asynchronous resets act as before, without
``presetn``, the partition  a clock. The partition's dump copies take the dump
resets)                     unit's values on the first edge after a partition
                            reset, as in release 1.2.
Power-up of the partition   Closed until the partition's resets are released
                            and the clamps open. The clamps keep the top's
                            dump registers closed while the partition is off.
Start (CTRL.RUN set)        Each group runs in the cycles of its load
                            condition as the sequencer issues rounds.
Stop (CTRL.RUN cleared)     The groups fall idle with the correlator and hold.
Power-down                  As at a stop, then the partition's state is lost as
                            in release 1.2.
``test_mode`` high          Every gate is open in every cycle.
Scan shift (``scan_en``)    Every gate is open in every cycle, so every chain
                            of section 7.5 of the specification shifts as
                            before. Release 2.0's chain lengths are given in
                            run r15.
==========================  ================================================

The partition takes ``cs_we``, ``cs_addr`` and ``cs_wdata`` only in a cycle
with ``cs_req``, and ``cfg_rdata`` only in a cycle with ``cfg_rvalid``, so a
parent level must hold them valid with their strobe, as the top does
(sections 12.2 and 12.4).

14 Release 3.0
==============

Release 3.0 is the 64-lag derivative of release 2.0 (Velour-CORR
Specification, section 15). Its ports, timing budgets, supplies, sequences
and clock gating are those of release 2.0, and every rule of this document
holds with LAGS = 64. The figures that change are given in the following
table.

=====================  ===========  ===========  ==================================
Figure                 Release 2.0  Release 3.0  Section
=====================  ===========  ===========  ==================================
ID                     0x5643_0130  0x5643_0140  5.1
DELAY_MAX              4,049        4,033        5.4, a write of 4,034 to 4,049 is
                                                 rejected
Packet words           386          514          8.2
Last word index        385          513          8.2
Header bits 15:8       48           64           8.2
Incoherent buffer use  384 words    512 words    full
=====================  ===========  ===========  ==================================

The stop and power-down bounds without batches (1,024 and 1,088 cycles) are
the same at both lag counts. With batches, ``ctl_stopped`` comes at most
2,015 cycles after the request at 64 lags, against 1,791 at 48 lags
(section 12.3). The correlator spends 8.07 clk cycles a sample in the
workload run against 8.05, and the stall bound of a stop inside a dump can
act with samples at up to 33.5% of the nominal rate, against 32.3%.
