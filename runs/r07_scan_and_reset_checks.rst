===============================================
r07 Scan shift and four-state reset simulations
===============================================

The project's own netlist and four-state checks ran from commit d552ace:
``make scan-shift`` on the placed netlists of both levels (and with
``SCAN_STAGE=final`` on the first routed netlists), and ``make
reset-xcheck`` on the top's RTL, each with its failing case.

1 Scan shift
============

Each level is simulated in test_mode with scan_en high at 25 MHz, with the
kit's cell models and no specify blocks. A walking 1, an alternating run as
long as the chain and a scrambled run are shifted into every scan_in; each
bit must leave the matching scan_out after exactly the chain's length, and
every flop must hold its bit at the order that the chain list gives.

=======  ======  =====  ==========  =====  =====  =====
Chain    0       1-5    6           7      8      9
=======  ======  =====  ==========  =====  =====  =====
Flops    1,405   1,406  65          1,616  778    779
Clock    clk     clk    sample_clk  clk    pclk   pclk
=======  ======  =====  ==========  =====  =====  =====

All 11,673 scan flops shift in order on all ten chains: 4,266 cycles for
the partition alone and 4,896 at the top (chains 0 to 6 through the
partition and its clamps), about 45 s for both. The routed netlists pass
the same check with the placement's chain lists. With a chain list that
drops a flop from chain 8 and swaps two neighbours in chain 3, exactly those
two chains fail (chain 8 on length and order, chain 3 on order).

2 Four-state reset check
========================

The top's RTL runs in four states through a chip power-on, three VDD_SW
power-ups, sample_rst_n, presetn, rst_n and a power-down by POWER.ON, with
the correlator running before each reset. While VDD_SW is off the
partition's outputs are forced unknown. pwr_sw_req, s_apb_pready,
s_apb_pslverr, m_axis_tvalid, m_axis_tlast, epoch_strobe and the boundary
registers' control bits are checked throughout, and the clamped partition
outputs while VDD_SW is off. All eight phases are clean (117.8 us simulated
in about 2 s). With the reset taken off ``m_axis_tvalid`` by a patch, all
eight phases fail on that signal.

3 Not run
=========

No power tool has read the UPF; it was checked only against the placed
top's clamp cells. Only the first VDD_SW power-up starts the partition's
flops from unknown, so this is not yet the final-netlist power-cycle
simulation that the specification asks for.
