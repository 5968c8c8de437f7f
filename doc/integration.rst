==============================
Velour-CORR Integration Notes
==============================

1 Block
=======

Velour-CORR (``velour_corr``) is a hard macro with two supplies, placed
between the ADC interface, which feeds its west edge, and the processor
subsystem, which reaches its APB port and its AXI4-Stream output on the east
edge. It contains the hardened partition ``corr_sw`` (instance ``u_sw``) on
VDD_SW, which fills the west four fifths of the die. Everything the chip
connects to is on VDD_AO, because every port has an always-on buffer. The
function and the sequences are given in the Velour-CORR Specification, and
the ports and registers in the Velour-CORR Interface.

The die is 2,944.80 x 1,477.98 um (4,352,355 um²), a 2:1 rectangle. The
block uses Metal1 to TopMetal2 and allows no chip routing over it. The
figures in these notes come from release 1.1 (run r12, commit 28549bc),
built from a clean checkout, where they are not marked as release 1.0's
(run r11, commit 68289e4).

2 Views
=======

Release 2.0 is a new implementation of both levels with clock gating (run
r15), whose views ``make lp-checks`` writes into ``build/lp/views/`` from its
final databases. Release 1.2 is a metal-only change of release 1.1's
partition (run r13), and release 1.1 an ECO of release 1.0's layouts (run
r12). Release 1.2's hand-off views are written by ``make metal-handoff`` into
``build/eco2/views/`` from its final databases, release 1.1's by ``make
eco-handoff`` into ``build/eco/views/``, and ``make views`` writes release 1.0's from the final
databases of both levels into ``build/views/``, with a MANIFEST that lists each file's checksum
and the commit it came from. ``make check-views`` reads them back, and
``make check-views-selftest`` shows that each of its checks fails on a bad
input, such as views with VDD_SW left out. The views are listed below.

=========================  =================================================
File                       Contents
=========================  =================================================
velour_corr.gds            Layout of the whole block, the partition and the
                           SRAMs' cells merged in as the kit gives them
velour_corr.lef            Abstract: every signal pin with its layer and
                           place, obstructions by layer, supply pins VDD_SW,
                           VDD_AO and VSS on TopMetal2 at the taps
velour_corr_slow.lib       Timing model at the slow corner (1.08 V, 125 C)
velour_corr_typ.lib        Timing model at the typical corner (1.20 V, 25 C)
velour_corr_fast.lib       Timing model at the fast corner (1.32 V, -40 C)
velour_corr.v              Hierarchical final netlist, ``corr_sw`` as a module
velour_corr_pg.v           The same netlist with every cell's supply pins, as
                           layout versus schematic compared it
spef/velour_corr_C.spef    Extracted parasitics of the top level, corner C
spef/corr_sw_C.spef        Extracted parasitics of the partition, corner C
                           (instance path ``u_sw``)
sdc/velour_corr_M_C.sdc    Port constraints of mode M (func, aon, shift) at
                           corner C
upf/velour_corr.upf        Power intent of the block; loads upf/corr_sw.upf
upf/corr_sw.upf            Power intent of the partition
MANIFEST                   Checksums and commit
=========================  =================================================

Each timing model was written in a session with its corner alone loaded,
from flat timing of both routed levels with their extracted parasitics of
that corner, without a driving cell on the ports. The scan ports' arcs come
from a second session in shift mode (test_mode and scan_en high), because
they carry data only there, and every other port's from functional mode.
Each signal pin is related to VDD_AO and VSS, because every port has an
always-on buffer. ``s_apb_paddr[1:0]`` and ``s_apb_pprot[2:0]`` reach no
register and have no arc.

``make check-views`` holds each model's worst setup and hold slack per port
group to flat timing of the routed levels under the same budgets, within
30 ps at each corner. Flat timing is taken there without the clock
reconvergence pessimism credit between the launching register and the
budget's reference register, which a model cannot carry. The models are
therefore pessimistic on outputs by up to that credit (at the slow corner
35 ps on clk outputs, 94 ps on ``s_apb_prdata`` and 136 ps on ``scan_out``).
Against the flat figure without the credit they agree within 18 ps. The SPEF corners
scale the extracted capacitance as sign-off does (1.12 slow, 1.00 typical,
0.88 fast).

To rebuild the views from a clean checkout, run ``make final`` and then
``make views check-views``. ``make signoff`` does both as part of the
sign-off run. Final databases in other folders are named on the command
line, and the views are then written to the folder given, with their work
files beside it::

    make views check-views HANDOFF_PARTITION_DIR=build/eco/corr_sw \
        HANDOFF_TOP_DIR=build/eco/velour_corr HANDOFF_VIEWS_DIR=build/eco/views

The partition's folder must hold ``final/`` and ``views/``, and the top's
``final/``. By default they are ``build/corr_sw``, ``build/velour_corr`` and
``build/views``. ``make check-views`` also holds each module of
``velour_corr_pg.v`` to its level's final DEF pin by pin, supplies included
(``check-joined``). Sign-off's LVS compares the merged GDS with that
netlist (configurations ``velour_corr_joined_lvs`` and
``velour_corr_eco_joined_lvs``, ``--only lvs``) and takes the partition as a
black box whose own run passed, so inside the partition the comparison is
made in two parts: its GDS against its netlist by its own LVS, and its
module of the joined netlist against its DEF by ``check-joined`` (section 9).

2.1 What release 1.1 changes
----------------------------

Release 1.1 changes the partition's logic in two places and adds spare
cells to both levels. A stop requested inside a dump now takes effect once
no round has begun for 1,023 cycles, so a power-down through POWER.ON
completes even with sample_clk stopped (Velour-CORR Specification, section
6.3), and the batch stamp is settled before a batch's last write. Ports,
pins, outline, taps, supplies, scan chains and the register map are
unchanged. Every view is written anew from the ECO's layouts, and the chip
must take all of them again. The differences are listed below.

=========================  =================================================
View                       Change from release 1.0
=========================  =================================================
velour_corr.gds            The partition's patch (415 cells, 375 removed),
                           157 repair cells, 3,528 spare cells in 108 groups
                           and the wires rerouted beside them
velour_corr.lef            Antenna values of four lines; pins, obstructions
                           and taps unchanged
Timing models              New arcs from the new layouts (clk insertion at
                           the slow corner 1.843 to 2.082 ns)
Netlists, SPEF             New, with the patch and the spares
sdc/                       One file per mode and corner (section 6.1), with
                           the insertion of release 1.1
upf/                       The clamp enable named by the OR clamp's pin B
=========================  =================================================

The spare cells (Velour-CORR Specification, section 10.5) are tied low,
have open outputs and are marked dont_touch. They carry no function and
need nothing from the chip. A later change after the masks takes them in
metal alone.

2.2 What release 1.2 changes
----------------------------

Release 1.2 changes the partition's start: a start waits until the sample
side has seen the last stop, so a start after a stop taken with sample_clk
stopped correlates again (Velour-CORR Specification, section 6.5). The
change is made in metal from three spare cells of the partition, with every
cell and its place kept, and the masks Metal1 to Metal4 and Via1 to Via3
change. Ports, pins, outline, taps, supplies, the power grid and the
register map are unchanged, and chain 3 holds 2 flops more (section 7.3).
The top keeps release 1.1's layout. The views of release 1.2 were compared
with release 1.1's file by file, and the chip takes again those listed
below.

=========================  =================================================
View                       Change from release 1.1
=========================  =================================================
velour_corr.gds            The partition's 13 rerouted nets on Metal1 to
                           Metal4; every other shape as in release 1.1
velour_corr.v,             The three spares joined to the function and to
velour_corr_pg.v           chain 3
spef/corr_sw_C.spef        The partition's new wires
Timing models              Every arc within 1.5 ps of release 1.1, except
                           sample_clk's minimum period at 5.978 ns (slow),
                           against an 81.459 ns period
sdc/\*_slow.sdc,           sample_clk insertion 1 ps more, 0.993 ns at the
sdc/\*_fast.sdc            slow corner and 0.421 ns at the fast
MANIFEST                   New checksums and commit
=========================  =================================================

The abstract (``velour_corr.lef``), the top's SPEF, the taps, the power
intent and the typical-corner constraints are the same as release 1.1's
byte for byte, and the chip may keep them.

2.3 What release 2.0 changes
----------------------------

Release 2.0 gates the clocks of the registers of both levels that hold in
most cycles, and is placed and routed anew (Velour-CORR Specification,
section 14). Function, ports, register map, clocks, resets, supplies and
the power sequence are those of release 1.2. The outline, the pins and the
supply taps equal release 1.2's, as ``make lp-abstract-check`` shows, so
the chip's floorplan does not change. The power falls by a third (section
3). The views of release 2.0 were compared with release 1.2's file by file.
The power intent (both UPF files) and the tap report are the same byte for
byte, and the chip takes every other view again, as listed below.

=========================  =================================================
View                       Change from release 1.2
=========================  =================================================
velour_corr.gds            Both levels placed and routed anew; pins, taps,
                           outline and the supply grid as in release 1.2
velour_corr.lef            Antenna values and obstructions; outline, pins
                           and taps unchanged
Timing models              New arcs from the new layouts
velour_corr.v,             New netlists, with 131 more clock gates and the
velour_corr_pg.v           chains of section 7.3
spef/                      New wires at both levels
sdc/                       New clock insertion at each corner
MANIFEST                   New checksums and commit
=========================  =================================================

2.4 What releases 2.1 and 3.1 change
-------------------------------------

Releases 2.1 and 3.1 mend five faults of the RTL of releases 2.0 and 3.0
(Velour-CORR Specification, sections 7.2, 7.3 and 8.4). Ports, register
map, clocks, supplies, outlines, pins and taps are those of releases 2.0 and
3.0, and release 2.1's abstracts equal the released shapes (``make
lp-abstract-check``). The partitions' layouts and views are unchanged, and
the tops are placed and routed anew. Three changes reach the chip:

* After ``pwr_sw_req`` falls, ``pwr_sw_ack`` counts as low only from the
  third pclk cycle (section 4.2), and the regulator raises ``pwr_sw_ack`` only
  while ``pwr_sw_req`` is high (section 4.1).
* The register file takes ``presetn`` three pclk edges after it falls and
  releases it five edges after it rises (Velour-CORR Interface, section 10).
* The top's own power is 4.09 and 5.03 mW in the rounds and dump windows at
  48 lags, and 3.78 and 5.05 mW at 64 lags (run r17).

The chip takes the top's GDS, LEF, timing models, netlists, SPEF and SDC
again. The hand-off SDC now counts each budget from the register that the
block's budgets name, nearest the mean clock arrival, at each corner.

2.5 What releases 2.2 and 3.2 change
-------------------------------------

Releases 2.2 and 3.2 mend three faults of the RTL of releases 2.1 and 3.1
(Velour-CORR Specification, sections 7.2 and 7.3). Ports, register map,
clocks, supplies, outlines, pins and taps are those of releases 2.1 and
3.1. The partitions' layouts and views are unchanged, and the tops are
placed and routed anew. What reaches the chip:

* CS_DATA accesses take one wait state more, and snapshot reads one more,
  within the 16 of the interface. STATUS, CTRL and POWER read one pclk
  cycle older (Velour-CORR Interface, section 5.2).
* The sequencer takes ``presetn`` with the register file, three pclk edges
  after its synchronizer, so ``pwr_sw_req``, the clamps and the partition
  resets follow ``presetn`` three pclk cycles later.
* Accesses that need the clk domain end with PSLVERR for up to 6 pclk
  cycles after ``rst_n`` rises.

The chip takes the top's GDS, LEF, timing models, netlists, SPEF and SDC
again.

2.6 What releases 2.3 and 3.3 change
-------------------------------------

Releases 2.3 and 3.3 are releases 2.2 and 3.2 with the top's TopMetal2
grid mended (Velour-CORR Specification, section 11). Each always-on pair's
VSS strap lies 3 um further north, 5 um from its VDD_AO strap, as the kit's
rule TM2.bR asks. RTL, ports, register map, clocks, supplies, outline, pins
and taps are those of releases 2.2 and 3.2, and the abstracts equal the
released shapes. The partitions' layouts and views are unchanged. At the
top of release 2.3 only the TopMetal2 VSS straps, their vias and the VSS
port's shapes moved; release 3.3's top has one more hold buffer in the
always-on region.

The chip takes the top's GDS, LEF, timing models, netlists, SPEF and SDC
again.

3 Supplies and taps
===================

The block is fed only at its taps, which are pins of the abstract on the
TopMetal2 straps. Sign-off analysed the static drop with each net fed at
exactly these points. The taps are listed below in die coordinates (um, the
centre of the pin).

Each tap is a TopMetal2 pin 30 um long across the full 6 um width of its
strap, centred on the point below, so that the chip's feed lands within
15 um of the point that the analysis assumed. The abstract leaves TopMetal2
open 2.0 um around each pin and closes it everywhere else.

=======  ======  ===========  ===========
Net      Tap     x (um)       y (um)
=======  ======  ===========  ===========
VDD_SW   1       626.28       289.87
VDD_SW   2       1,735.08     289.87
VDD_SW   3       626.28       710.01
VDD_SW   4       1,735.08     710.01
VDD_SW   5       626.28       1,190.17
VDD_SW   6       1,735.08     1,190.17
VSS      1       601.08       259.86
VSS      2       1,760.28     259.86
VSS      3       601.08       740.02
VSS      4       1,760.28     740.02
VSS      5       601.08       1,220.18
VSS      6       1,760.28     1,220.18
VDD_AO   1       2,648.76     191.84
VDD_AO   2       2,648.76     551.96
VDD_AO   3       2,648.76     912.08
VDD_AO   4       2,648.76     1,272.20
=======  ======  ===========  ===========

``make views`` also writes these pins with their rectangles to
``velour_corr_taps.rpt`` in the views folder.

The static drop inside the block at the peak load (section 8.6 of the
specification) is given below, from the sign-off power analysis of release
1.1 at the typical corner (run r12; release 1.0 differed by at most 0.002
points). The block's budget is 1.6% at the peak load (2% at
1.25 times the peak), 0.8% for each level. The chip's drop from its supply
to the taps is not part of this budget and must be held by the chip.

======  ===========  ===========  ==============  ===========================
Net     Partition    Top level    Block in all    Left of the block's 1.6%
======  ===========  ===========  ==============  ===========================
VDD_SW  0.470%       0.133%       0.603%          0.997%
VDD_AO               0.060%       0.060%          1.540%
VSS     0.443%       0.166%       0.609%          0.991%
======  ===========  ===========  ==============  ===========================

The power in the peak window is 61.97 mW on VDD_SW (the partition) and
8.97 mW on VDD_AO (70.94 mW for the whole block), so the peak currents are
about 52 mA on VDD_SW, 7.5 mA on VDD_AO and 59 mA on VSS at 1.20 V.

Release 2.0 draws less at the same load, and its drop is given in the
following table (run r15, typical corner).

======  ===========  ===========  ==============  ===========================
Net     Partition    Top level    Block in all    Left of the block's 1.6%
======  ===========  ===========  ==============  ===========================
VDD_SW  0.315%       0.090%       0.405%          1.195%
VDD_AO               0.033%       0.033%          1.567%
VSS     0.306%       0.099%       0.405%          1.195%
======  ===========  ===========  ==============  ===========================

For the chip's power budget, release 2.0 draws the figures below, at the
typical corner and 115 MHz in the sign-off workload's windows.

======================  ==============  ==============  ===============
Supply                  Rounds window   Dump window     Release 1.2
======================  ==============  ==============  ===============
VDD_SW (partition)      42.22 mW        29.95 mW        61.98, 48.44 mW
VDD_AO (top)            3.86 mW         5.15 mW         8.98, 9.46 mW
Block in all            46.08 mW        35.09 mW        70.96, 57.90 mW
======================  ==============  ==============  ===============

At 1.20 V the rounds window takes about 35 mA on VDD_SW, 3.2 mA on VDD_AO
and 38 mA on VSS.

4 Power-down and power-up
=========================

4.1 Regulator handshake
-----------------------

VDD_SW is switched by the chip's regulator, never inside the block. The
block asks for it with ``pwr_sw_req`` (high: VDD_SW on) and the regulator
answers on ``pwr_sw_ack`` (high when VDD_SW is good, low once it is off).
``pwr_sw_ack`` passes a two-flop synchronizer into pclk, so the regulator may
answer at any time and may take as long as it needs. The regulator raises
``pwr_sw_ack`` only while ``pwr_sw_req`` is high. Both signals are on pclk's
port budget (9.0 ns).

4.2 Power-down
--------------

Software writes POWER.ON = 0. The sequencer then:

1. clears CTRL.RUN and waits until the correlator has stopped at a round
   boundary outside a dump,
2. engages the clamps and waits until they are seen engaged,
3. asserts the partition's core and sample-side resets,
4. lowers ``pwr_sw_req`` and waits for ``pwr_sw_ack`` low, seen from the
   third pclk cycle after the fall on.

VDD_SW may then be removed. A ``presetn`` restarts the sequencer at step 2,
so that the epoch in flight is discarded.

4.3 Power-up
------------

Software writes POWER.ON = 1. The sequencer then:

1. raises ``pwr_sw_req`` and waits for ``pwr_sw_ack`` high,
2. releases the partition's resets, waits until the core release is seen in
   pclk, and waits 16 pclk cycles more,
3. opens the clamps and waits until they are seen open,
4. sets STATUS.powered.

Software then reloads what VDD_SW lost, the two code stores (CS_ADDR and
CS_DATA), and starts the correlator with CTRL.RUN. The register file is
always on and keeps every channel register, staging values included.

4.4 Clamps
----------

Every output of ``u_sw`` passes an isolation clamp on the always-on side, an
sg13g2_and2_1 that holds 0 or, for ``ctl_stopped``, an sg13g2_or2_1 that
holds 1. While VDD_SW is off the always-on side therefore sees the partition
stopped and idle: no configuration request, no dump, no code-store data and
status words of 0. An APB access that needs the partition while it is off or
in reset ends with PSLVERR. Inputs of the partition need no clamp. The
clamps are open in test_mode. The UPF describes them as existing isolation
cells, enabled by ``u_isolation.clamp`` of the RTL, the clamp flop gated with
test_mode.

4.5 Power states
----------------

The power intent gives the states of the sequence below.

The power intent names the states of the sequence below, in the order of a
power-down. A power-up passes them in reverse. While the regulator has not
yet answered a changed request, VDD_SW may be at any level.

===============  =========  ======  =======  ==========  ==========
State            VDD_SW     VDD_AO  Clamps   pwr_sw_req  pwr_sw_ack
===============  =========  ======  =======  ==========  ==========
ACTIVE           on         on      open     1           1
CLAMPED          on         on      engaged  1           1
POWERING_DOWN    falling    on      engaged  0           1
PARTITION_OFF    off        on      engaged  0           0
POWERING_UP      rising     on      engaged  1           0
===============  =========  ======  =======  ==========  ==========

Scan runs in ACTIVE, because test_mode holds the clamps open and
``pwr_sw_req`` high. The power intent names cells and pins as in the final
netlists, where the top level is flat and a path of the RTL is joined with
dots. ``upf/velour_corr.upf`` loads ``corr_sw.upf`` by a path relative to
the folder from which it is read, so both files must stay side by side. The
UPF describes no switch and no level shifter, because the block has neither.

The clamp enable is named by the input pin B of the OR clamp,
``u_isolation.u_iso_stopped.g_bit[0].u_cell/B``, which the RTL ties to
``u_isolation.clamp``. The clamp is a kit cell instantiated in the RTL, so its
name and pins are the same in every netlist, whereas synthesis names the net
that drives it anew each time. The enable drives the OR clamp directly and
the AND clamps through an inverter and a buffer tree. The clamp flop is not
named, because test_mode gates its output and synthesis may keep its
complement (in release 1.0 the flop holds the complement).

``make check-views`` holds every name of the power intent to the final
netlists. Supply ports and nets must be ports and nets of their level in
``velour_corr_pg.v``, and each port that a ``connect_supply_net`` names must
be on that net there. Instances, pins and signals must resolve in the final
netlists. The
enable must reach pin B of all 247 clamps through buffers and inverters
alone, with an even number of inversions at the OR clamp and an odd number
at the AND clamps, so that a name which resolves to another signal fails
too.

5 Clocks
========

The block has three asynchronous clocks. No clock is divided or generated
inside it, and all three run at 25 MHz in scan shift. The setup uncertainty
is 3% of the period and the hold uncertainty 50 ps.

============  ==========  ===========================================
Clock port    Frequency   Reaches
============  ==========  ===========================================
clk           115 MHz     Partition and always-on core, all 14 SRAMs
sample_clk    12.276 MHz  Write side of the sample FIFO
pclk          50 MHz      Register file and power sequencer
============  ==========  ===========================================

The insertion delay from each clock pin to its sinks, SRAM clock pins
included, is given below by corner, from flat timing of both routed levels
with their extracted parasitics and an ideal edge at the pin. The timing
models state the underated range at each clock pin as its minimum and
maximum clock tree path, on the same basis as their arcs, to which the
chip's timing applies its own derates. The derated range (0.95 early, 1.05
late) and the skew over the sinks are given for reference. The
specification limits ``clk`` to 3.0 ns of insertion and 0.6 ns of skew at
every corner.

===========  ======  ===============  ===============  ==========  =======
Clock        Corner  Model (ns)       Derated (ns)     Skew (ns)   Sinks
===========  ======  ===============  ===============  ==========  =======
clk          slow    1.843 to 2.082   1.751 to 2.186   0.251       10,067
clk          typ     1.173 to 1.312   1.115 to 1.377   0.145       10,067
clk          fast    0.791 to 0.884   0.752 to 0.929   0.098       10,067
pclk         slow    1.694 to 1.839   1.609 to 1.931   0.152       1,557
pclk         typ     1.066 to 1.180   1.013 to 1.239   0.120       1,557
pclk         fast    0.722 to 0.818   0.686 to 0.859   0.101       1,557
sample_clk   slow    0.940 to 0.982   0.893 to 1.031   0.043       65
sample_clk   typ     0.597 to 0.621   0.567 to 0.652   0.025       65
sample_clk   fast    0.405 to 0.420   0.384 to 0.441   0.016       65
===========  ======  ===============  ===============  ==========  =======

The skew is the spread of the late arrivals in the flat clock tree report of
release 1.1, whose constraints drive each clock port with an sg13g2_buf_4.
With that driver the late arrivals of ``clk`` at the slow corner lie between
2.106 and 2.357 ns.

6 Ports
=======

6.1 Budgets
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's port registers, which is the insertion delay
of section 5. Each port is driven by an sg13g2_buf_4 and loaded with 20 fF
in the block's constraints.

==============  ============  ===========  ============  ===================
Ports           Clock         Input (ns)   Output (ns)   Period (ns)
==============  ============  ===========  ============  ===================
sample\_*       sample_clk    30.0                       81.459
s_apb\_*        pclk          9.0          9.0           20.0
pwr\_*          pclk          9.0          9.0           20.0
m_axis\_*       clk           4.3          3.5           8.695
epoch_strobe    clk                        4.3           8.695
scan\_*         each chain's  12.0         12.0          40.0
                clock, shift
==============  ============  ===========  ============  ===================

The hand-off constraints in ``sdc/`` give these budgets as the chip sees
them, in one file for each mode and corner. Every input and output delay
counts from the clock edge at the block's own clock port, so the mean clock
arrival at the block's registers at that corner is added to each input delay
and taken from each output delay, for ``-max`` and ``-min`` alike. A file
therefore holds at its own corner only. The means come from flat timing of
both routed levels over every register of the clock, the partition's
included, with the sg13g2_buf_4 that the constraints put on each clock port.
They are given below.

============  ==========  ==========  ==========
Clock         slow (ns)   typ (ns)    fast (ns)
============  ==========  ==========  ==========
clk           2.115       1.326       0.878
pclk          1.842       1.186       0.818
sample_clk    0.992       0.626       0.420
============  ==========  ==========  ==========

For example, ``m_axis_tready`` has a ``-max`` delay of 6.415 ns and a
``-min`` delay of 2.115 ns in ``velour_corr_func_slow.sdc``, and 5.178 ns and
0.878 ns in ``velour_corr_func_fast.sdc``. The aon constraints equal the func
ones at the ports, because the two modes differ only inside the block. The
reset ports, ``test_mode`` and ``scan_en`` have no budget.

``make check-views`` times each func and shift file flat at its own corner,
with the block's derates (0.95 early, 1.05 late), and compares the worst
setup and hold slack of each port group with flat timing under the committed
budgets, as it does for the timing models. The committed budgets count from
the derated arrival at a reference register, where the hand-off counts from
the mean, so every hand-off slack is larger by half of that register's spread
from early to late arrival, which is taken off first. What remains is the
reference register's distance from the mean and the rounding to 1 ps, at
most 20 ps at any corner, against a tolerance of 30 ps. Another corner's
insertion would move a file by 0.2 ns or more.

6.2 Pins
--------

Every signal pin is on Metal3. The sample port is on the west edge at
x = 0.36 um, within 4.2 um of the die's mid-height, so that the ADC
interface reaches it without crossing the block. Its pins are listed below.

==============  ============
Pin             y (um)
==============  ============
sample_rst_n    679.56
sample_clk      680.40
sample_i[0]     681.24
sample_i[1]     682.08
sample_q[0]     682.92
sample_q[1]     683.76
==============  ============

The other 152 pins are on the east edge at x = 2,944.44 um, between
y = 139.44 and 1,338.96 um, with ``clk`` at y = 738.36 um and ``pclk`` at
519.12 um. The abstract gives every pin's place.

7 Resets, test mode and scan
============================

7.1 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and released
through a synchronizer inside the block. The chip must assert ``rst_n`` and
``presetn`` at power-on and release them only with their clocks running.
``sample_rst_n`` is asserted with them. Any reset may be asserted alone at any
time, and the effect of each is given in the Velour-CORR Specification,
section 7.3. A ``sample_rst_n`` alone during correlation stops the correlator
at once, and while RUN is set the correlator starts again by itself after the
release, as a new start.

7.2 Test mode
-------------

``test_mode`` and ``scan_en`` must be held low in function. In test_mode
every internal reset follows its port directly, past its synchronizer, and
the sequencer's outputs are held (``pwr_sw_req`` high, clamps open, partition
resets released), so that scan shift never pulses a reset or the regulator
request. VDD_SW must therefore be on during scan.

7.3 Scan chains
---------------

The block has ten scan chains, each on one clock and one supply, and shifts
at 25 MHz with ``scan_en`` high. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The chains are listed below, with their lengths in the
final netlists of release 2.0, and of release 1.2 beside them. Release
1.2's two new synchronizer flops, built from spare flops, are on chain 3
after ``cfg_rdata_in[10]``, which adds 2 flops to it (1,406 in releases 1.0
and 1.1). Release 2.0 stitches its chains anew and adds 15 flops. Clock
gates are open in shift, and unused spare flops stay off the chains.

=====  ==========  ========  ======  ======  ==============================
Chain  Clock       Domain    2.0     1.2     Content
=====  ==========  ========  ======  ======  ==============================
0      clk         VDD_SW    1,408   1,405   Partition core
1      clk         VDD_SW    1,408   1,406   Partition core
2      clk         VDD_SW    1,409   1,406   Partition core
3      clk         VDD_SW    1,408   1,408   Partition core
4      clk         VDD_SW    1,408   1,406   Partition core
5      clk         VDD_SW    1,409   1,406   Partition core
6      sample_clk  VDD_SW    65      65      Sample FIFO write side
7      clk         VDD_AO    1,618   1,616   Always-on core
8      pclk        VDD_AO    778     778     Register file, sequencer
9      pclk        VDD_AO    779     779     Register file, sequencer
=====  ==========  ========  ======  ======  ==============================

The ten chains hold 11,690 flops in release 2.0 (11,675 in release 1.2). A
full load takes 1,618 shift cycles (64.7 us at 25 MHz), set by chain 7. The outputs of chains 0 to 6 pass the
clamps, which test_mode holds open.

8 What the chip must provide
============================

The chip provides the items below.

* VDD_AO and VSS whenever the block is in use, and VDD_SW through a regulator
  or switch that follows ``pwr_sw_req`` and answers on ``pwr_sw_ack``.
* The three clocks and their resets as in sections 5 and 7.
* An APB4 requester for the 4 KB register window, and software that powers
  up, reloads the code stores after each power-up, arms the steering every
  epoch and starts the correlator.
* An AXI4-Stream sink that takes the 386-word packets. A sink that holds
  TREADY low for longer than an epoch makes the block drop later sums, which
  are counted.
* ``test_mode`` and ``scan_en`` held low in function, and the ten scan chains
  connected to the chip's scan controller for shift at 25 MHz.
* The sample source placed at the west edge, every other signal at the east
  edge, and no chip routing over the block.

9 Open items
============

The items below are open at release 1.1.

=======================================  ===============================================
Item                                     Figure
=======================================  ===============================================
Testbench time                           50 to 56 s against the 40 s that the sign-off
                                         bench asks for (run r12; 83 to 110 s in r11);
                                         no effect on the block's function or timing
Timing models on outputs                 Pessimistic by the clock reconvergence credit
                                         that a model cannot carry: 35 ps on clk
                                         outputs, up to 136 ps on scan_out at the slow
                                         corner
Abstract in a chip flow                  Not yet used in a chip-level placement, route
                                         or DRC
Restart after a stop with sample_clk     Software sets CTRL.RUN again only once
stopped (review row E9)                  sample_clk runs, or clears and sets it again
                                         when BATCHES does not advance (Velour-CORR
                                         Specification, section 13.4); not fixed in
                                         release 1.1
Joined netlist with supply connections   Sign-off's LVS passes the merged GDS against
                                         it with the partition as a black box; the
                                         partition's inside is compared in two parts
                                         (its own LVS, and check-joined against its
                                         DEF), not by one run
=======================================  ===============================================

10 Release 3.0
==============

Release 3.0 is the 64-lag derivative of release 2.0 (Velour-CORR
Specification, section 15) on an outline of its own, so the chip needs a new
floorplan for it. Function, ports, register map, clocks, resets, supplies,
the power sequence, the pin sides and the tap counts are release 2.0's, with
the figures of the Velour-CORR Interface, section 14. ``make l64-checks``
writes its views into ``build/l64/views/`` from its final databases, with
the same files, checks and MANIFEST as release 2.0's.

10.1 Outline and pins
---------------------

The outlines of both products are given below.

=====================  ======================  ======================
Figure                 Release 2.0             Release 3.0
=====================  ======================  ======================
Die                    2,944.80 x 1,477.98 um  3,065.76 x 1,538.46 um
Die area               4,352,355 um²           4,716,549 um²
Partition ``u_sw``     2,292.48 x 1,409.94 um  2,389.44 x 1,470.42 um
Sample port, y         679.56 to 683.76 um     709.80 to 714.00 um
East pins, y           139.44 to 1,338.96 um   169.68 to 1,369.20 um
``clk``, y             738.36 um               771.12 um
``pclk``, y            519.12 um               768.60 um
=====================  ======================  ======================

Every signal pin is on Metal3. The sample port is on the west edge at
x = 0.36 um, 55 to 59 um below the die's mid-height, and the other 152 pins
are on the east edge at x = 3,065.40 um over 1,200 um around its middle. The
abstract gives every pin's place.

10.2 Supply taps
----------------

The taps are TopMetal2 pins of the abstract, 30 um long across their 6 um
straps, as in section 3. Their centres are listed below (um).

=======  ===  ========  ========
Net      Tap  x         y
=======  ===  ========  ========
VDD_SW   1    626.28    289.96
VDD_SW   2    1,835.88  289.96
VDD_SW   3    626.28    770.28
VDD_SW   4    1,835.88  770.28
VDD_SW   5    626.28    1,250.60
VDD_SW   6    1,835.88  1,250.60
VSS      1    651.48    259.94
VSS      2    1,810.68  259.94
VSS      3    651.48    740.26
VSS      4    1,810.68  740.26
VSS      5    651.48    1,280.62
VSS      6    1,810.68  1,280.62
VDD_AO   1    2,757.72  191.90
VDD_AO   2    2,757.72  552.14
VDD_AO   3    2,757.72  972.42
VDD_AO   4    2,757.72  1,332.66
=======  ===  ========  ========

10.3 Power and drop
-------------------

The power of both products at the peak-load windows of the specification's
section 8.6 (typical corner, run r15 and run r16) is given below for the
chip's budget, with the block's static drop at the same load.

========================================  ===========  ===========
Figure                                    Release 2.0  Release 3.0
========================================  ===========  ===========
VDD_SW, the partition, rounds window      42.22 mW     62.86 mW
VDD_SW, the partition, dump window        29.95 mW     32.25 mW
VDD_AO, the top with its SRAMs, rounds    3.86 mW      3.81 mW
VDD_AO, the top with its SRAMs, dump      5.15 mW      5.70 mW
Block in all, rounds window               46.08 mW     66.67 mW
Peak current on VDD_SW at 1.20 V          35 mA        52 mA
Drop on VDD_SW, partition and top         0.405%       0.592%
Drop on VSS, partition and top            0.405%       0.604%
Drop on VDD_AO, top                       0.037%       0.058%
========================================  ===========  ===========

The drops are the sums of both levels' worst windows, against the block's
budget of 1.6% at the peak load. Release 3.0 leaves 1.01% of it on VDD_SW
for the chip's own drop to the taps.

10.4 Views
----------

The views of release 3.0 were compared with release 2.0's file by file. The
power intent (both UPF files) is the same byte for byte, and every other
view differs, as listed below.

=========================  =================================================
View                       Change from release 2.0
=========================  =================================================
velour_corr.gds            Both levels placed and routed on the new outline
velour_corr.lef            New outline, pins and taps (sections 10.1, 10.2)
velour_corr_taps.rpt       New tap places
Timing models              New arcs from the new layouts
velour_corr.v,             New netlists with 64 lanes, 303 clock gates and
velour_corr_pg.v           chains 0 to 5 of about 1,590 flops
spef/                      New wires at both levels
sdc/                       New clock insertion at each corner
MANIFEST                   New checksums and commit
=========================  =================================================
