=============================================
r03 Flat timing across both levels, placement
=============================================

Both levels were placed from commit 8932fbe (``make place``) and timed flat
(``make flat-timing``): the two placed netlists linked into one design, wire
parasitics estimated from each level's placement and read with the
partition's under ``u_sw``, the top's functional constraints plus the
partition's crossing bounds, slow corner, ideal clocks.

1 First run
===========

The first flat run, on the placement of r02, failed clk by -4.389 ns (TNS
-278.2 ns, 96 endpoints). Every failing path was launched by sample_clk in
the sample FIFO's storage and captured by clk in the batch buffer: the top's
constraints have no bound for that pair, since the crossing lies inside the
partition, which is a macro at the top. The timer then paired edges about
8,390 ns apart. The flat constraints now add the partition's sample_clk to
clk bound (8.0 ns, no hold check) to the top's functional set.

2 Result
========

With the bound, every clock meets setup flat.

==========  =========  =========  =======  ========
Clock       Setup WNS  Setup TNS  Failing  Timed
==========  =========  =========  =======  ========
clk         +0.310     0          0        25,980
pclk        +3.436     0          0        4,700
sample_clk  +0.454     0          0        160
==========  =========  =========  =======  ========

The worst clk path is inside the top (incoherent buffer read to write data),
as at the top alone; the partition's worst, the lane accumulator, has the
same +0.35 ns as alone. Paths across the boundary keep ample slack, because
every partition port is registered on both sides.

==================  =======  ============================================
Direction           WNS      Worst path
==================  =======  ============================================
top to partition    +3.537   release_reset (pclk) to the partition's
                             sample-side reset synchronizer (recovery)
top to partition    +5.803   config port read data to u_sw/cfg_rdata_in
partition to top    +5.542   u_sw/cs_rdata to the top's boundary register
==================  =======  ============================================

3 Hold
======

Hold is not closed and is not a target at this stage: with ideal clocks and
no repair, clk shows -0.601 ns over 473 endpoints, the worst into the
coherent stores' clock pins, whose hold time is 0.88 ns at the slow corner.
The plan pads these SRAM inputs after the clock tree.

4 Limits
========

2,959 drivers have no estimated wire (tie cells and the buffers behind them,
unused APB inputs); none lies on a timed path. The top's exceptions on the
partition's reset pins are hierarchical pins in the flat design and are
dropped; the clock-pair bounds still limit those paths.
