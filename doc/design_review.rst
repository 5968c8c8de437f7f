=========================
Velour-CORR Design Review
=========================

1 Method
========

The architecture was reviewed before any design work, against the
requirements alone. Concrete cases were worked through the architecture step
by step (ordinary operation, limits and mode changes, and budgets), its
budgets were recomputed, and only faults that a failing case shows were
reported. The architecture was then fixed, and a second review of the same
kind gave rows S1 to S6. The failing cases are given as found, with the
figures of the reviewed architecture at LAGS = 64. The fixes give the present figures,
at LAGS = 48.

Section references in the tables are to the Velour-CORR Specification. The
covering column lists the checks of each row. The testbench runs named there
have passed on the present RTL in the sign-off bench build, and the 7-cycle
bound is an assertion in the sequencer that is active in every run. Checks
that need the layout are marked as planned. The status values are listed
below.

==========  ==================================================================
Status      Meaning
==========  ==================================================================
passed      Every check in the covering column has run and passed
RTL passed  The testbench runs have passed, and the checks on the layout are
            planned
planned     No check of the row has run yet
open        The fix is not complete, or the check shows that it falls short
==========  ==================================================================

2 First review
==============

The findings of the first review are listed below.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
R1   The strobe drifts against the       high      The round after a strobe is always  steering run, strobe at every       passed
     rounds by 0.63 of a batch period              the epoch's first. A late strobe    phase from 0 to 299, 262
     per epoch, so it often lands after            inserts, before slot 0, a fresh     included, in 301 strobes, every
     slot 7 has fetched channel 0's                channel 0 window read with the new  packet against the model.
     window and start values. Channel 0            delay, a clear of channel 0's       Assertion of the 7-cycle bound in
     then starts the new epoch from old            start values and a dump of channel  every run
     sums and loses its dump, or its               0 through the idle port A, 2 ×
     new delay reaches the address                 LAGS cycles long. The address
     about 260 cycles late.                        bound is asserted (sections 4.2
                                                   and 4.3).
R2   A 32-cycle slot has 31 edges        high      The last pair loads from the        workload run, every lag of every    passed
     between two exchanges, so one of              store's read register at the        channel against the model, peaks
     32 lane pairs misses its start                exchange edge, past its shadow      placed at lags 23 and 47
     value. Lags 31 and 63 then start              (section 3.3).                      (LAGS/2 - 1 and LAGS - 1)
     from stale sums, or a 33-cycle
     slot raises the cost to 8.27
     cycles a sample.
R3   After power-up or reset the delay   high      A valid-from position per channel   power run with delays of 32 and     passed
     lines and coherent stores are                 makes older replica samples zero.   4,000 after a start. steering run
     unwritten. Up to 127 batches read             The first round after a start       with delays of 32 and DELAY_MAX.
     such words at a delay of 4,000,               loads zeros and dumps nothing, and  Final-netlist power cycle, all
     which puts X into four-state                  the first epoch is flagged          SRAM words unknown at power-up
     simulation and random values into             partial, in RTL and model alike     (run record r09)
     gate simulation and the stream.               (section 6.2).
R4   A dump spans slot 7 of an epoch's   medium    A stop takes effect only at a       stops run, stop and power-down      passed
     last round and slots 0 to 6 of the            round boundary outside a dump       requested in every slot around a
     next round. A stop or power-down              (section 6.3).                      dump, INCOH_EPOCHS 1 and 2
     at the boundary between them
     leaves 448 of 512 buffer words
     unwritten.
R5   Each normal round wins back only    medium    MIN_EPOCH_CYCLES = 7,000, derived   steering run at the minimum epoch   passed
     43.77 cycles. An epoch shorter                from the dump and insertion cost,   with no lost sample, and a write
     than the dump allows (1,150                   and a lower write is refused.       below the minimum rejected. apb
     cycles, say) falls further behind             BATCH_SLOTS = 6, derived for the    run, every PSLVERR case
     at every epoch, and strobes closer            worst backlog. Lost batches are
     than a round give epochs with no              counted (sections 5.2 and 5.3).
     round.
R6   Scan shift through the reset        medium    In test_mode every internal reset   Scan shift simulation through all   passed
     synchronizers and the sequencer               comes from its port and the         ten chains on the placed and the
     flops pulses internal resets and              sequencer's outputs are held. The   first routed netlists, length and
     toggles pwr_sw_req.                           reset crossings have a test-mode    order of every chain (run record
                                                   entry (section 7.3).                r07)
R7   Only the sequencer knows whether    medium    presetn restarts the sequencer in   resets run, presetn alone in        passed
     VDD_SW is on. Reset to on, it                 its power-down path. The clamps     mid-traffic with an access in the
     opens the clamps onto an unpowered            engage before pwr_sw_req falls,     first cycle after it.
     partition. Reset to off, it drops             and presetn alone discards the      Final-netlist power-cycle
     the supply before the clamps                  epoch in flight (section 8.5).      simulation, no always-on flop or
     engage.                                                                           output unknown (r09)
R8   The partition's sample_clk flops    medium    The partition reset also resets     power run, clamps engaged with      passed
     are reset only by the port                    the sample side through its own     VDD_SW off, power-up and reload.
     sample_rst_n, which stays high                synchronizer, and the clamps open   Final-netlist power-cycle
     through a power cycle, so the FIFO            only after both resets are seen     simulation, sample_rst_n held high
     pointers come up unknown and reach            released (section 8.3).             (r09)
     the always-on side when the clamps
     open.
R9   The waveforms were never summed     medium    Sums over INCOH_EPOCHS, saturating  workload run against the model.     passed
     over epochs, and a dump of one lag            at 32 bits, by read-modify-write    saturation run, INCOH_EPOCHS 2
     a cycle cannot do a read-modify-              at two cycles a lag. Dump slots of  with 32-bit saturation. stops run
     write on a single-port buffer.                2 × LAGS cycles, 512 cycles an      with INCOH_EPOCHS 2
                                                   epoch and 8.04 cycles a sample at
                                                   LAGS = 48 (sections 3.5 and 5.1).
R10  With TREADY always high a readout   medium    The workload's sink holds TREADY    workload run, readout held over     passed
     ends long before the next dump, so            low so that a readout overlaps the  the next dump, window times
     the peak load never occurs in the             next dump, and the workload prints  printed. Sign-off power and IR
     run that gives power and IR drop.             the window's FIGURE times.          with both windows (r09)
                                                   Superseded in part by row S1.
R11  The partition's farthest sinks are  high      Split of 0.5 ns at the top and 2.5  Flat clock tree report on the       passed
     about 2.5 mm from its clock pin               ns in the partition, and the top's  routed levels at every corner:
     and need 2.1 to 2.55 ns, more than            own sinks delayed to the            2.089 to 2.377 ns and 0.288 ns
     the 2.2 ns first allotted. Top                partition's sink latency. No tree   skew over all clk sinks at the
     sinks at 0.8 ns would be 2.2 ns               buffer over the delay-line column,  slow corner. Flat hold met in
     early against the lanes and fail              whose routed clock wires detoured   every mode and corner (r10)
     hold at every boundary crossing.              round the SRAMs, and a skew bound
                                                   of 0.15 ns in each tree (section
                                                   12).
R12  SRAM address and data hold is       medium    SRAMs clocked within their          Sign-off hold met at the fast       passed
     about 0.9 to 1.0 ns at the slow               register bank's spread, hold        corner at both levels; 875 hold
     corner against about 0.4 ns of                padded with delay cells on the      cells in the partition and 64 at
     register clock-to-output, about               input paths. About 1,200 cells      the top after the tree (r10)
     -0.6 ns on some 690 inputs. The               budgeted in the area and the pin
     delay cells were not in the area.             channels (sections 3.6 and 10.1).
R13  The first outline of 2,760 x 1,380  medium    First estimate 2,790 x 1,395 um.    Floorplan check of utilization on   passed
     um gives 52.5% with the estimated             The outline is derived again from   the placed layout in CI, 52.29%
     cells and more with the hold                  the routed areas of r09 at 52% and  measured on the final layout (r10)
     cells, not 52%.                               2:1: a core of 2,940.96 x 1,470.42
                                                   um (section 10.1).
R14  With sign-off's own factor of 1.5   none      The planned size is corrected to    Cell count of the routed levels,    passed
     the cells limits of 54,000 and                the size measured at LAGS = 48,     48,289 and 13,460 (r10)
     8,000 admit 81,000 and 12,000                 about 61,000 placed cells (section
     synthesized cells.                            5.6). The estimate of 31,000 is
                                                   not met, and the limits on
                                                   synthesized cells stand.
===  ==================================  ========  ==================================  ==================================  ==========

3 Second review
===============

The cases found in the revised architecture are listed below.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
S1   The power window over a dump sees   medium    The power workload's window is to   workload run, both windows with     passed
     the lanes busy only 32 of every               be taken over the back-to-back      the readout running. Sign-off
     128 cycles (25%). The back-to-back            rounds after a dump with the        power and IR over each window at
     rounds right after a dump keep                readout running. The dump window    both levels, every rail within
     them 100% busy with a readout                 is analysed too, and each rail is   its limit in both (r09)
     still running, so the IR analysis             held to its limit in the worse one
     misses the real peak.                         (section 8.6).
S2   RUN cleared and set again before    high      Every RUN after reset, power-up or  stops run, a stop and a new RUN in  passed
     the stop takes effect lets the                a stop is a start. A stop request   every trial. apb run with a RUN
     correlator go on, so a waveform               is held until it takes effect, and  after a stop
     mixes epochs from before and after            the correlator then starts again
     the stop.                                     (sections 6.1 and 6.3).
S3   Nothing ties the NCO start phases   medium    Samples are discarded until the     workload and steering runs, sample  passed
     to a particular sample, so the                starting strobe, and the            0 checked on that edge at both lag
     replica is offset from the signal             correlation begins with sample 0,   counts, and a copy with sample 0
     by an unknown number of samples.              the sample taken on the second      one edge late that fails them
                                                   sample_clk edge after the enable
                                                   rises, 1 to 2 sample periods after
                                                   the strobe. The start phases apply
                                                   to it (section 6.1).
S4   An incoherent sum continues across  medium    A stop, power-down or any reset of  power run with a sum cut by a       passed
     a power-down, so epochs from                  the partition discards the open     power-down. stops run with
     before and after the gap are added            sum and counts it. The first dump   INCOH_EPOCHS 1 and 2.
     into one waveform.                            after a start writes without        DISCARDED_SUMS checked in both.
                                                   reading (section 6.4).              Final-netlist power-cycle
                                                                                       simulation (r09)
S5   presetn sets the clamp-enable       medium    presetn engages the clamps on a     resets run, presetn alone in        passed
     flops asynchronously, which                   clk edge after its release,         mid-traffic. Sign-off
     switches the clamps into running              through a synchronizer, and holds   clock-domain crossing check
     clk logic and can make it                     pwr_sw_req and the partition        (r09)
     metastable.                                   resets until the clamps are
                                                   engaged. Only rst_n, which also
                                                   resets the receiving logic, sets
                                                   them asynchronously (section 8.5).
S6   After a reset, a pwr_sw_ack still   medium    The sequencer's reset state waits   resets run, a short presetn while   passed
     high from the previous power-up is            for pwr_sw_ack low, with the        the regulator still answers high,
     taken as the answer to a new                  clamps engaged and pwr_sw_req low,  then a power-up
     request, so the clamps open before            before it acts on a power-up
     VDD_SW is good.                               request. A POWER.ON write during
                                                   the wait is held (section 8.5).
===  ==================================  ========  ==================================  ==================================  ==========

Every case of the second review is fixed, and its runs pass.

4 Review of the release 1.1 change
==================================

The bound on a stop inside a dump (section 6.3) was reviewed against the
whole design before its RTL was written, in the same way: stops, dumps,
incoherent sums, the power sequence, resets, clamps and scan, with concrete
cases worked through the sequencer. The stamp capture of release 1.1 is
reviewed with it. Rows marked passed have passed in the testbench of
release 1.1 (the patched sources) and in the whole sign-off runs of the
ECO's layouts, with the project's own checks on its final netlists (run
r12). The findings are listed below.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
E1   With sample_clk stopped inside a    high      A stop pending inside a dump takes  power run, power-down in a stalled  passed
     dump, a stop waits for a batch                effect once no round has begun for  dump: fails on release 1.0
     that never comes, so a power-down             1,023 cycles, and ctl_stopped       (STATUS.running still 1 after
     through POWER.ON never completes              rises at most 1,088 cycles after    1,120 cycles, STATUS 0x6) and
     (release 1.0).                                the request (section 6.3).          passes on release 1.1 (r12)
E2   A stop at the bound cuts a dump     medium    The open sum is discarded and       power run: DISCARDED_SUMS one       passed
     after channel 0, so part of an                counted in DISCARDED_SUMS, and no   higher, no stream word, the next
     epoch has reached the incoherent              packet is streamed. The next        start's epoch 0 matching the
     sum and the other channels'                   start's first round zeroes the      model. stops run, RUN set again
     coherent sums are left in the                 lanes, so the sums left in the      (r12)
     store.                                        store are never read (sections
                                                   6.3, 6.4).
E3   The bound could act while batches   medium    Rounds begin at most 800 cycles     power run, stop at half the sample  passed
     still arrive and discard a dump               apart while batches arrive          rate: the dump finishes, the
     that would have finished.                     (section 5.3), below the bound of   packet matches the model,
                                                   1,023, so the bound acts only       DISCARDED_SUMS unchanged. workload
                                                   below a third of the sample rate.   and steering runs unchanged (r12)
E4   sample_clk returns within the       medium    The batch starts the dump's round,  power run, sample clock back in a   passed
     bound, so the dump can still be               which resets the phase, and the     stalled dump: packet matches the
     finished.                                     stop takes effect after the dump    model, DISCARDED_SUMS unchanged
                                                   as in release 1.0 (section 6.3).    (r12)
E5   RUN is set again within the bound,  medium    The stop request is held until it   stops run, RUN set again in a       passed
     so a stop and a start meet.                   takes effect, so the bound ends     stalled dump: STATUS.running stays
                                                   the wait and a start follows        1, DISCARDED_SUMS one higher after
                                                   (sections 6.1, 6.3).                the bound, the next epoch 0
                                                                                       matching the model (r12)
E6   A late strobe arrives with the      medium    The insertion belongs to the dump   stops run, late strobe in a         passed
     stop pending, and its insertion               and does not reset the phase, so    stalled dump (phase 244): the stop
     could extend the wait.                        the bound is unchanged. A second    within the same bound,
                                                   strobe cannot come within the       DISCARDED_SUMS one higher,
                                                   bound, because epochs are at least  BATCHES, BUSY_CYCLES and
                                                   7,000 cycles long.                  LOST_SAMPLES unchanged (r12)
E7   A reset meets the wait.             low       sample_rst_n stops the correlator   stops run, sample_rst_n in a        passed
                                                   at once, and rst_n and presetn      stalled dump: stopped 83 cycles
                                                   skip the stop (sections 7.3, 8.5),  after the reset. rst_n and presetn
                                                   as in release 1.0.                  within the wait are not run (r12)
E8   The change could disturb scan, the  medium    The bound reuses the round-phase    Scan shift of all ten chains, the   passed
     clamps or the power cycle.                    counter, so no register is added    power-cycle simulation and
                                                   and the chains, the clamps and the  sign-off's equivalence on the
                                                   isolation are as in release 1.0.    final netlists of the ECO (r12)
E9   A stop taken while sample_clk is    medium    Not fixed in release 1.1. Release   stale_enable run, sample_clk back   passed
     stopped leaves the sample side's              1.2 brings the enable as the        after the strobe: fails on release
     enable high as the sample side                sample side sees it back into clk   1.1 (BATCHES 0 in the wait and
     sees it. If RUN is set again and              through a two-flop synchronizer,    after the next strobe, no packet)
     sample_clk returns only after the             and a start waits until it reads    and passes on release 1.2 (6
     next start's strobe, no first                 low (section 6.5), made in metal    batches from that strobe, epoch 0
     sample is marked and the                      from spare cells.                   matching the model). Rows E11 to
     correlator never correlates                                                       E19 (r13)
     (BATCHES stays 0). Release 1.0 has
     it after any stop with sample_clk
     stopped, and the bound makes such
     a stop reachable from inside a
     dump.
E10  The batch stamp is taken on the     low       fill_stamp steps at a batch's       Gated-capture check with the        passed
     edge where it steps, so a                     first write, so the last write      gate's edge before and after the
     simulator's order of events                   takes a value that has stood since  same-edge updates, which fails on
     decides it (section 13.4).                    the first (release 1.1).            release 1.0. workload run stamps
                                                                                       against the model. Sign-off
                                                                                       equivalence of the ECO (r12)
===  ==================================  ========  ==================================  ==================================  ==========

Row E9 is a weakness of releases 1.0 and 1.1 that the review of the bound
found. Release 1.2 fixes it (section 5).

5 Review of the release 1.2 change
==================================

The start's wait for the sample side (section 6.5) was defined before its
RTL was written and reviewed against the whole design in the same way: the
stop bound of release 1.1, dumps and incoherent sums, the power sequence,
resets on both clocks, clamps, scan and crossings, with concrete cases
worked through the sequencer and the sample FIFO. The change is made in
metal from spare cells (section 10.6), so its physical side is reviewed
with it. Rows marked passed have passed in the testbench of release 1.2 (the
sources with all three patches) and in the whole sign-off runs of its
layouts, with the project's own checks on its final netlists (run r13). The
findings are listed below.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
E11  The start could wait on the sample  high      Only the start waits for the        stale_enable run, stop in a         passed
     side in a stop or a power-down                enable to be seen low. The stop,    stalled dump with sample_clk
     too, and with sample_clk stopped              its drain and ctl_stopped do not    stopped: ctl_stopped 1,010 cycles
     release 1.1's bound would no                  look at it (section 6.5), so the    after the request (bound 1,088),
     longer hold.                                  bound of section 6.3 is unchanged.  DISCARDED_SUMS one higher.
                                                                                       Power-down through POWER.ON in the
                                                                                       wait completes, sequencer off
                                                                                       after 228 cycles (r13)
E12  sample_clk returns shortly before   medium    The start follows at most two       stale_enable run: first edge 69     passed
     a strobe or inside the start's                sample periods and 4 cycles after   cycles before a strobe (the bound
     config fetch, so the start could              sample_clk's first edge, and takes  plus the fetch), that strobe
     take the wrong strobe or mark the             the first strobe after its fetch    starts the correlation. First edge
     wrong sample 0.                               as any start does (sections 6.1,    27 cycles before, the next strobe
                                                   6.5).                               starts it. Epoch 0 matches the
                                                                                       model in both (r13)
E13  RUN is cleared and set again while  medium    The correlator is idle, so nothing  stale_enable run: RUN cleared and   passed
     the start waits, so a stop could              is stopped. STATUS.running falls    set at once, the wait goes on.
     be requested of an idle                       once the top has settled and rises  Cleared for longer, STATUS.running
     correlator.                                   again with RUN (section 6.5).       0 after 27 cycles. Set again and
                                                                                       sample_clk back, epoch 0 matches
                                                                                       the model (r13)
E14  A reset meets the wait:             medium    sample_rst_n clears the sample      stale_enable run: sample_rst_n in   passed
     sample_rst_n, rst_n or presetn, on            side's enable and the start         the wait, no start over a strobe
     either side of the new crossing.              follows its release. rst_n and      and a matching start once
                                                   presetn power the partition down.   sample_clk is back. rst_n and
                                                   After a reset of the clk side       presetn in the wait, power-down
                                                   alone the synchronizer takes up     completes with sample_clk stopped.
                                                   the enable as fast as sample_ready  A reset of the clk side alone is
                                                   (section 6.5).                      not reachable at the ports and is
                                                                                       not run (r13)
E15  Strobes during the wait could dump  low       The correlator is idle, so strobes  stale_enable run: during the wait   passed
     or count a sum of a correlation               are not taken. Nothing is dumped,   STATUS 0x5, BATCHES, BUSY_CYCLES,
     that has not started.                         and DISCARDED_SUMS and the          LOST_SAMPLES and DISCARDED_SUMS
                                                   counters keep their values          unchanged, STROBE_PHASE 1,023, no
                                                   (section 6.5).                      stream word (r13)
E16  The new flops could break full      medium    Both flops are scan flops on chain  Scan shift of all ten chains on     passed
     scan, end a chain on a                        3 (clk, VDD_SW), after              the final netlists with the new
     synchronizer stage, or sit in test            cfg_rdata_in[10] and in the middle  chain lists. Four-state reset
     mode with their reset unheld.                 of the chain, which grows to 1,408  check. stale_enable run, test_mode
                                                   flops. Their reset is the core      pulse in the wait (r13)
                                                   reset, which test mode takes from
                                                   the port (sections 7.5, 10.6).
E17  The enable back into clk is a new   medium    The project's two-flop              Sign-off crossings check of the     passed
     crossing.                                     synchronizer wrapper, listed for    partition and the top. Flat timing
                                                   sign-off's crossings check, under   at every corner (r13)
                                                   the 8 ns bound of every sample_clk
                                                   to clk path (section 7.2).
E18  The change could disturb the        low       The new flops and the mux lie on    Final-netlist power cycle with the  passed
     clamps or the power cycle.                    VDD_SW inside the partition and     used spare flops. Sign-off
                                                   drive no partition port, so the     equivalence of the partition (r13)
                                                   clamps and the isolation are as in
                                                   release 1.1.
E19  The metal change could load a net   low       The reset net has 6 loads before    Sign-off electrical, slack and      passed
     beyond a limit, open a hold path,             the change and 8 after, both flops  frozen checks, the spare check,
     or move a wire of the supply grid.            share the clock leaf of their       and the grid check: the special
                                                   chain neighbour, and the touched    nets of both levels equal release
                                                   nets keep off Metal5 (section       1.1's (r13)
                                                   10.6).
===  ==================================  ========  ==================================  ==================================  ==========

The cases of the stale_enable run fail on release 1.1, except those of
rst_n and presetn, whose outcome the change does not alter.

6 Review of the release 2.0 change
==================================

The clock gating of release 2.0 (specification, section 14) was reviewed
against the whole design before its layout was made: every gate's enable
against the load conditions of its registers, reset, power-up, starts,
stops, power-down, test mode and scan shift, the clock tree through the
gates, and the new implementation's floorplan. Rows marked passed have
passed in the testbench of release 2.0, in the whole sign-off runs of its
layouts and in the project's own checks on its final netlists (run r15).
The findings are listed below.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
E20  A gate enable stuck at 1, or wider  medium    Each group's share of clock edges   make gating-check in both windows,  passed
     than its registers' load                      in both windows is bounded by the   and its selftest with one lane
     condition, shows at no port, so               gating table (section 14.4).        shadow gate held open
     the saving could be lost unseen.
E21  An enable that misses a load        high      Every enable is the exact load      The nine testbench runs, sign-off   passed
     cycle, such as a synchronous                  condition of its registers, which   equivalence, RTL and gate-level
     clear, leaves a register at an old            keep their code and hold arm under  simulation checks, and the port
     value.                                        the gated clock (section 14.4).     comparison of the surviving
                                                                                       mutants
E22  A gate closed in scan shift would   high      Every gate's test enable is         Scan shift check on the final       passed
     cut a chain, and one closed in                test_mode or scan_en.               netlists, all ten chains
     capture would change the test.
E23  After a partition reset, the dump   medium    Their gate also opens on the first  The nine testbench runs (resets,    passed
     copies at the partition's port                edge after a reset (settled low),   power), the four-state reset check
     held zero where release 1.2 copied            so they take the dump unit's
     the dump unit's values.                       values there (section 14.4).
E24  While the partition is off, the     medium    The gate's enable is the clamped    Final-netlist power cycle, power    passed
     top's dump registers could load               dump_valid, which the clamps hold   run
     from floating inputs.                         low.
E25  The accumulators' high bits could   high      Six low bits, the product's width,  saturation and workload runs, and   passed
     miss a carry, a borrow or a                   so a step carries or borrows at     sign-off's mutants check
     saturation.                                   most once. The high gate opens on
                                                   an exchange, a carry or a borrow,
                                                   and saturation needs one of them.
E26  Gated branches of the clock tree    medium    The tree is built through the       Sign-off clocks check at every      passed
     could be balanced badly against               gates at each level, under the      corner, flat clock-tree check
     the free ones, and skew rise past             skew bound of section 12.
     0.6 ns.
E27  The partition takes cs_we, cs_addr  low       The Interface (section 13) states   apb, steering and workload runs     passed
     and cs_wdata only with cs_req, and            the rule, and the top's bridge and
     cfg_rdata only with cfg_rvalid, so            config port keep it.
     a parent that changed them alone
     would be misread.
E28  A gated clock for each channel      low       The delay line's request            Sign-off RTL check                  passed
     into one unpacked array leaves a              registers are packed.
     memory that the RTL read cannot
     map.
E29  The enable's synchronizer of        low       The new implementation places both  Sign-off crossings check, the wire  passed
     release 1.2 lies 600 um from its              stages beside the source.           length in run r15
     source.
E30  A new implementation moves pins     high      The floorplan places every signal   make lp-abstract-check against      passed
     or supply taps, so the chip's                 pin from release 1.2's abstract,    release 1.2's abstracts, and its
     floorplan changes.                            and the grid is release 1.2's.      selftest
E31  A new implementation carries no     medium    The spare groups of section 10.5    Spare check on both final layouts   passed
     spare cells.                                  are placed with the layout.
E32  Registers that release 1.2 filled   low       The replica window's head reads     Four-state reset check, the nine    passed
     in every cycle now keep their                 zero and the code store's read      testbench runs
     reset or unknown value until their            registers hold zero until their
     first load.                                   first load, and no reader takes
                                                   them then.
===  ==================================  ========  ==================================  ==================================  ==========

7 Review of the release 3.0 plan
================================

The plan of the 64-lag derivative (specification, section 15) was read
before its floorplan was fixed, against the requirements and the schedule
of section 3 at LAGS = 64. Rows E33 to E35 are the faults of that reading.
A second reading, by a reviewer who had no part in the section, worked
concrete cases through it and gave rows E35 to E39 (its first fault is row
E35's finding that the stop bound does not move). The findings are listed
below.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
E33  The test-mode reset had +0.067 ns   high      The plan of section 15.6: the       Trial placement (+0.400 ns),        passed
     at 48 lags. A partition 4.2% wider            flow's repair and the ECO's shift   sign-off's shift mode on the
     and 4.3% taller loses about 0.10              round on the derived outline, and   routed partition (+0.410 ns, run
     to 0.25 ns by distance, and                   a split of the 8.0 ns from the      r16) and flat timing
     misses.                                       top's measured arrival if it
                                                   misses.
E34  The die goal of 5.0 mm² rests on    medium    The outline is derived by the rule  The outline derivation of section   passed
     release 1.0's 603 to 642 cells a              of section 10.1 from the            15.3, the floorplan check, and
     lane, not on the rule of section              derivative's own synthesis, and     sign-off's die_area_um2 goal
     10.1. An outline sized to it would            the goal is only checked.           (4,716,549 um², run r16)
     not be at 52%.
E35  The plan took the stop bound of     high      The bound of a stop without         The power, stops and stale_enable   passed
     1,024 and 1,088 cycles to follow              batches does not depend on LAGS     runs at 48 and 64 lags with the
     from 48 lags (1,280 and 1,344 at              (section 15.6). The testbench's     figures unchanged, and a trial
     64), so that the testbench would              figures stay, and the patch leaves  model with 1,279 that fails them
     reject a correct stop at 64 lags.             them. A stop with batches has a
     At 64 lags a stop without batches             longer bound, which follows LAGS
     comes 10 to 13 cycles after the               (section 6.3).
     phase saturates, as at 48.
E36  The release 2.0 gating table at 64  medium    The derivative's own table at 64    make l64-gating-check (303 gates,   passed
     lags fails: the coherent-store                lags (section 15.8), with shares    83 rows) and its selftest
     port gates and the shadow gates               derived from the schedule, and the
     open in about 98% of the rounds               check among its own checks.
     window against a limit of 82%, and
     the lane groups number 8, not 6.
E37  Figures that software sees change   low       Section 15.1 lists them, and the    apb and steering runs at 64 lags    passed
     at 64 lags and were not listed: ID            Velour-CORR Interface, section 14,  (ID read back, DELAY at the new
     reads 0x5643_0140, a DELAY write              gives them.                         limit)
     of 4,034 to 4,049 is rejected, and
     a packet has 514 words.
E38  The late-strobe insertion does not  low       Section 15.5 gives the 64-lag       The derivation of section 15.5,     passed
     reset the round phase and lasts               threshold of 33.5%.                 the power run's reduced-rate stop
     128 cycles, so the stall bound can                                                at 64 lags
     act with samples at 33.5% of the
     rate, above section 6.3's third.
E39  The plan counted 1,088 more reset   low       The lanes' registers have no        Sign-off's shift mode on the        passed
     loads and a split of 1.5 ns as                reset, so the core reset reaches    routed partition, flat timing
     three times the top's arrival of              3,547 flops in both releases, and
     0.54 ns.                                      1.5 ns is 2.8 times (section
                                                   15.6).
===  ==================================  ========  ==================================  ==================================  ==========

8 Faults of releases 2.0 and 3.0
================================

Five faults of the RTL of releases 2.0 and 3.0 were found after their
layout, and releases 2.1 and 3.1 mend them (run r17). Each row's tests fail
on releases 2.0 and 3.0, except fault F5's, which no simulation shows and
whose mend is shown by the reset structure. The faults are listed below.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
F1   After POWER.ON is cleared and set   high      S_DOWN_ACK is left only after       power run, withdrawn_power_up       passed
     again as the regulator answers,               pwr_sw_req has been low three pclk  swept 5 to 75 ns; make power-wait-
     the sequencer leaves S_DOWN_ACK               cycles and pwr_sw_ack is then seen  check with 1 ns steps, and its
     one pclk cycle after pwr_sw_req               low, on every path into it          kill of mutant 3
     falls, on a synchronized                      (section 8.4).
     acknowledge that still shows the
     old level, and takes the answer to
     the withdrawn request.
F2   A CS_DATA or snapshot read cut by   medium    A cancelled wait loads 0 into       resets run, reads_cut_by_rst_n on   passed
     rst_n in its wait states ends with            PRDATA (Velour-CORR Interface,      CS_DATA and BATCHES
     PSLVERR and the previous read's               sections 4 and 6).
     data.
F3   STATUS.running reads 0 in the       medium    STATUS.running is RUN set or a run  apb run, running_from_run_write     passed
     first read after RUN = 1 is                   change in flight or the correlator  over 8 starts
     written, while CTRL reads 1 and               not idle (Interface, section 5.2).
     static writes are refused.
F4   presetn in the first round of an    low       The check sits in the top, where    stops run, presetn_in_first_round,  passed
     epoch fires the partition's check             the clamps are seen, and counts     with the RTL's assertions on
     of the config port's answers,                 only requests that passed them.
     because the clamps engage while
     the partition runs.
F5   A reset of one domain alone,        medium    No register kept through one reset  make reset-sources on both tops,    see F8
     asserted in the setup window of a             is loaded, in the cycle in which    failing on release 2.0's; the
     write or commit, can leave                    the other reset is asserted, from   crossing table; sign-off crossings
     EPOCH_CYCLES, the static                      logic that the other reset changes
     registers, the length in force,               between edges (sections 7.2 and
     the timebase's length or the                  7.3).
     active steering with a value that
     nobody wrote.
===  ==================================  ========  ==================================  ==================================  ==========

9 Faults of releases 2.1 and 3.1
================================

Three faults of releases 2.1 and 3.1 were found after their layout, and
releases 2.2 and 3.2 mend them (run r18). F6 and F7 have tests that fail on
releases 2.1 and 3.1; F8 lies in a sub-nanosecond window that no simulation
meets, and its mend is shown by the reset crossing check, which fails on the
tops of releases 2.1 and 3.1.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
F6   presetn as the timebase takes a     high      presetn no longer withdraws the     apb run, two placements of          passed
     new length withdraws the request              epoch length request; the run and   presetn against the commit, with
     while its acknowledge is in                   arm requests fall at once and are   an arm across the first; the RTL's
     flight. The late acknowledge ends             released one pclk edge after the    assertions on the length in force
     the request for the reset length,             register file (Velour-CORR          and the staging
     which is then taken as in force,              Specification, sections 7.2 and
     while the timebase keeps the                  7.3).
     written length for good.
F7   presetn just before a strobe,       low       The check ends when channel 0's     stops run, presetn 1 ns before the  passed
     while running, fires the                      DELAY request got no answer; the    pclk edge ahead of the fourth clk
     partition's seven-cycle check of              top's check of every answer         edge before the strobe's end (the
     the new window address, because               through the open clamps covers the  case on 2.1 and 3.1) and on the
     the clamps cut its DELAY request.             rest.                               edge between the eleventh and
                                                                                       tenth (the case on 2.2 and 3.2,
                                                                                       run r19), with the RTL's
                                                                                       assertions on
F8   rst_n in the setup window of the    medium    Decisions and read values of the    make reset-sources, whose crossing  passed
     pclk edge that ends a CS_DATA or              register file come from copies      part fails on the tops of releases
     snapshot wait can leave PRDATA a              registered one cycle earlier; the   2.1 and 3.1 and passes on 2.2 and
     mix of the word and 0, or PREADY              bridges answer one edge after       3.2; make reset-sources-selftest
     set while the wait goes on.                   their acknowledge synchronizers,
                                                   which have no reset, and their
                                                   read words have no reset; the
                                                   sequencer takes presetn on pclk
                                                   edges (section 7.2).
===  ==================================  ========  ==================================  ==================================  ==========

10 Fault of releases 2.2 and 3.2
================================

A check of releases 2.2 and 3.2 against the kit's rules found the tops'
TopMetal2 pairs too close. The sign-off DRC runs the kit's rule TM2.bR, but
its form lets TopMetal2 shield the wide parts, which are TopMetal2
themselves, and it flagged none. Releases 2.3 and 3.3 mend the pairs (run
r20), and an own rule that stands in sign-off finds the same gaps on the
tops of releases 2.2 and 3.2.

===  ==================================  ========  ==================================  ==================================  ==========
Row  Failing case                        Severity  Fix                                 Covered by                          Status
===  ==================================  ========  ==================================  ==================================  ==========
F9   Each always-on pair of 6 um         medium    Each pair's VSS strap stands 5 um   the own rule                        passed
     TopMetal2 straps at the top stands            from its VDD_AO strap; taps and     scripts/topmetal2_wide_space.drc
     2 um apart over its whole run,                the partition's straps stay where   in the tops' sign-off DRC, which
     where the kit's rule TM2.bR asks 5            they were (Velour-CORR              finds 25 and 26 gaps on 2.2 and
     um beside a line wider than 5 um              Specification, section 11)          3.2 and none on 2.3 and 3.3; make
     over more than 50 um: 25 gaps at                                                  topmetal2-space-selftest
     48 lags and 26 at 64.
===  ==================================  ========  ==================================  ==================================  ==========
