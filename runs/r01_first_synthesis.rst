==========================================
r01 First synthesis and the choice of LAGS
==========================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) at full size
with the 115 MHz clock, from commit 059ab87 with LAGS at 64, to count cells
before LAGS was set. The top was synthesized with ``corr_sw`` as a black box.

1 Result
========

The counts were far above the plan's estimate of 27,000 switched and 4,000
always-on cells.

================  ==========  ==========  ====================
Level             Cells       Registers   Plan
================  ==========  ==========  ====================
corr_sw           50,170      9,588       27,000
velour_corr       14,205      3,172       4,000
Total             64,375      12,760      31,000
================  ==========  ==========  ====================

Unit by unit (each synthesized alone, flat, for area), the lane array held
30,269 cells and 4,378 registers: 490 cells a lane, of which 68 are
registers. The replica generator held 4,502 cells, the batch buffer 2,199,
the dump stage 1,495, the sequencer 1,363 and the replica window 1,344. At
the top, the register file held 6,899 cells (1,524 registers), the config
port's read multiplexer 1,587, and the active steering registers 1,216.

2 Diagnosis
===========

Each lane's accumulators shared a clock gate with its replica taps, so every
accumulator bit kept a hold multiplexer for the cycles in which only the
taps moved. Most of the remaining logic is inherent to the plan: two 16-bit
saturating accumulators, a 32-bit shadow with its swap and reload paths and
the start-value selection per lane. The register file's size follows from
the register map (eight channels of seven configuration words).

3 Changes
=========

The accumulators got a clock gate of their own (shared by eight lanes, like
the tap and shadow gates), which took a lane from 490 to 455 cells and the
lane array at 64 lags from 30,269 to 27,408 cells. No setting of LAGS
reaches 31,000 cells in total, so LAGS takes the smallest accepted value,
48, which comes nearest (commit ccd1314).

4 After
=======

The second synthesis (commit 1acbe5e, LAGS 48) is recorded in r02:
37,654 partition cells (8,500 registers) and 14,289 top cells (3,173
registers). The total is still about twice the estimate, and the top is
above its synthesis ceiling of 12,000 logic cells; both stand as open items.
