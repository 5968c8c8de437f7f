==============================
Velour-CORR Integration Notes
==============================

1 Block
=======

Velour-CORR (``velour_corr``) is a hard macro with two supplies, placed
between the ADC interface, which feeds its west edge, and the processor
subsystem, which reaches its APB port and its AXI4-Stream output on the east
edge. It contains the hardened partition ``corr_sw`` on VDD_SW. Everything
the chip connects to is on VDD_AO, because every port has an always-on buffer.
The function and the sequences are given in the Velour-CORR Specification, and
the ports and registers in the Velour-CORR Interface.

2 Views
=======

The views handed over are listed below. The abstract, timing, netlist and
power views name the three supplies VDD_SW, VDD_AO and VSS.

=================  ==========================================================
View               Contents
=================  ==========================================================
GDS                Merged layout of both levels with the SRAM macros
LEF                Abstract with pins, supply pins on TopMetal2 and
                   obstructions on every layer up to TopMetal2
Liberty            Timing model at the slow (1.08 V, 125 C), typical (1.20 V,
                   25 C) and fast (1.32 V, -40 C) corners. Every signal pin
                   is related to VDD_AO and VSS
Netlist            Flat Verilog netlist of both levels, with power pins
SPEF               Parasitics of both levels at each corner
SDC                Constraints of the modes func, aon and shift
UPF                Both domains, their supply nets and the existing clamps
=================  ==========================================================

Figures in the Liberty view that rest on the typical-only or abstract SRAM
models are estimates.

3 Supplies and taps
===================

The block is fed only at its taps on TopMetal2, listed below.

======  ======================================  =====  =====================
Net     Region                                  Taps   Switched
======  ======================================  =====  =====================
VDD_SW  West four fifths (the partition)        6      By the chip regulator
VDD_AO  East fifth (always-on logic, buffers)   4      Never while the block
                                                       is in use
VSS     West four fifths, strapped to the east  6      Never
======  ======================================  =====  =====================

The block holds its own static IR drop within 0.8% in the partition and 0.8%
at the top level at its peak load, 2% at 1.25 times the peak, measured from
the taps. The chip's drop up to the taps adds to this and belongs to the
chip's budget. The peak currents of each rail are entered here from the
sign-off power analysis of the routed block.

4 Clocks and latency
====================

The block has three asynchronous clocks, listed below.

============  ==========  ==============================================
Clock port    Frequency   Notes
============  ==========  ==============================================
clk           115 MHz     Insertion delay at most 3.0 ns to every sink
                          and skew at most 0.6 ns, every corner (2.089
                          to 2.377 ns and 0.288 ns at the slow corner)
sample_clk    12.276 MHz  Reaches the FIFO write side only
pclk          50 MHz      Register file and power sequencer
============  ==========  ==============================================

All three run at 25 MHz in scan shift. The setup uncertainty is 3% of the
period and the hold uncertainty 50 ps. The chip balances the block's
neighbours against the ``clk`` insertion delay given in the Liberty view, at
most 3.0 ns. No clock is divided or generated inside the block.

5 Resets
========

Each clock has its own active-low reset, asserted asynchronously and released
through a synchronizer inside the block. The chip must assert ``rst_n`` and
``presetn`` at power-on and release them only with their clocks running.
``sample_rst_n`` is asserted with them. Any reset may be asserted alone at any
time, and the effect of each is given in the Velour-CORR Specification,
section 7.3. A ``sample_rst_n`` alone during correlation stops the correlator
at once, and while RUN is set the correlator starts again by itself after the
release, as a new start. In test_mode every internal reset follows its port
directly.

6 Power domains
===============

The power intent is as follows.

* The default domain is on VDD_AO and VSS. It holds the top-level cells and
  the two incoherent buffers.
* The switched domain covers the instance ``u_sw`` of ``corr_sw`` on VDD_SW
  and VSS.
* Every output of ``u_sw`` has an isolation clamp in the default domain, built from the
  kit cells sg13g2_and2_1 (clamp to 0) and sg13g2_or2_1 (clamp to 1). They
  are described as existing isolation cells, enabled by the clamp flops.
* There are no power switches and no level shifters. Both domains run at the
  same voltage, and VDD_SW is switched outside the block.
* The power states are ON (both supplies on) and AON (VDD_SW off).

7 Port budgets
==============

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's port registers. Each port is driven by an
sg13g2_buf_4 and loaded with 20 fF in the block's constraints.

==============  ============  ===========  ============  ===================
Ports           Clock         Input (ns)   Output (ns)   Period (ns)
==============  ============  ===========  ============  ===================
sample\_*       sample_clk    30.0                       81.459
s_apb\_*        pclk          9.0          9.0           20.0
pwr\_*          pclk          9.0          9.0           20.0
m_axis\_*       clk           4.3          3.5           8.695
epoch_strobe    clk                        4.3           8.695
All, in shift   shift clocks  12.0         12.0          40.0
==============  ============  ===========  ============  ===================

``pwr_sw_ack`` passes a synchronizer inside the block, so its budget only
bounds the path to the first flop, and the regulator may answer at any time.

8 What the chip must provide
============================

The chip provides the items below.

* VDD_AO and VSS whenever the block is in use, and VDD_SW through a regulator
  or switch that follows ``pwr_sw_req`` and answers on ``pwr_sw_ack`` (high
  when VDD_SW is good, low when it is off).
* The three clocks and their resets as in sections 4 and 5.
* An APB4 requester for the 4 KB register window, and software that powers
  up, reloads the code stores and the channel registers after each power-up,
  arms the steering every epoch and starts the correlator.
* An AXI4-Stream sink that takes the 386-word packets. A sink that holds
  TREADY low for longer than an epoch makes the block drop later sums, which
  are counted.
* ``test_mode`` and ``scan_en`` held low in function, and the ten scan chains
  connected to the chip's scan controller for shift at 25 MHz.
* The sample source placed at the west edge, and every other signal at the
  east edge, with no chip routing over the block.

9 Outline and pins
==================

The outline is a 2:1 rectangle, derived at 52% utilization: a die of
2,944.80 x 1,477.98 um (4,352,355 um²) around a core of 2,940.96 x
1,470.42 um. The west edge carries the six sample port pins and the east
edge the other 152 pins.
