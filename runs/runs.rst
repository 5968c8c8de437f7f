=========
Run table
=========

Each run that decided something has a record beside this table. Timing is
at the slow corner; WNS and TNS are setup figures in ns, hold is the worst
hold slack where it was measured, and area is the placed standard-cell area
of the level.

===  =======  ===========  =========  ======  ===  ======  ========  ===  ==========  ==========================================
Run  Commit   Level        Stage      WNS     TNS  Hold    Overflow  DRC  Area (um2)  Decided
===  =======  ===========  =========  ======  ===  ======  ========  ===  ==========  ==========================================
r01  059ab87  both         synthesis  n/a     n/a  n/a     n/a       n/a  n/a         LAGS 48; accumulators gated apart
r02  1acbe5e  corr_sw      placement  +0.35   0    n/a     n/a       n/a  861,083     floorplan and scan targets met
r02  1acbe5e  velour_corr  placement  +0.31   0    n/a     n/a       n/a  317,001     two top flops unchained
r03  8932fbe  flat         placement  +0.31   0    -0.60   n/a       n/a  n/a         partition crossing bound added flat
r04  8c1478c  both         function   n/a     n/a  n/a     n/a       n/a  n/a         testbench and mutants pass in CI
r05  be4dae3  velour_corr  placement  +0.47   0    n/a     n/a       n/a  279,033     top gated, below its ceiling
r06  9262bd8  velour_corr  function   n/a     n/a  n/a     n/a       n/a  n/a         supply-order assertions fire on a bad copy
r07  d552ace  both         placement  n/a     n/a  n/a     n/a       n/a  n/a         scan shift and reset checks pass
r08  15c0125  corr_sw      GDS        +1.064  0    +0.027  0         0    903,011     first whole sign-off, 23 checks pass
r08  15c0125  velour_corr  GDS        +1.383  0    +0.009  0         0    293,617     first whole sign-off, 23 checks pass
r09  820d498  corr_sw      GDS        +1.022  0    +0.008  0         0    905,542     RTL freeze; SIGNOFF PASS
r09  820d498  velour_corr  GDS        +1.389  0    +0.067  0         0    297,329     RTL freeze; SIGNOFF PASS
r10  04a6e89  corr_sw      GDS        +0.064  0    +0.071  0         0    914,178     52% outline; SIGNOFF PASS
r10  04a6e89  velour_corr  GDS        +0.597  0    +0.091  0         0    299,138     flat skew 0.288 ns; SIGNOFF PASS
r11  68289e4  corr_sw      GDS        +0.064  0    +0.071  0         0    914,178     release 1.0; SIGNOFF PASS, release run
r11  68289e4  velour_corr  GDS        +0.730  0    +0.076  0         0    298,360     shift-mode ECO; SIGNOFF PASS, release run
r12  28549bc  corr_sw      ECO        +0.137  0    +0.076  0         0    962,525     release 1.1 patch and spares; SIGNOFF PASS
r12  28549bc  velour_corr  ECO        +0.729  0    +0.076  0         0    316,682     release 1.1 spares; SIGNOFF PASS
r13  a8a3c14  corr_sw      metal      +0.137  0    +0.076  0         0    962,525     release 1.2 on 3 spares, 7 masks; SIGNOFF PASS
r13  a8a3c14  velour_corr  metal      +0.729  0    +0.076  0         0    316,682     release 1.1's layout kept; SIGNOFF PASS
r14  a8a3c14  both         power      n/a     n/a  n/a     n/a       n/a  n/a         power of release 1.2 by group and unit
r15  5c89164  corr_sw      GDS        +0.067  0    +0.068  0         0    989,008     release 2.0, 42.22 mW; SIGNOFF PASS
r15  5c89164  velour_corr  GDS        +0.718  0    +0.072  0         0    317,397     release 2.0, own 3.81 mW; SIGNOFF PASS
r16  77e8734  corr_sw      GDS        +0.410  0    +0.038  0         0    1,128,005   release 3.0, 64 lags, 62.86 mW; SIGNOFF PASS
r16  77e8734  velour_corr  GDS        +0.613  0    +0.066  0         0    316,577     release 3.0, die 4.717 mm², own 3.76 mW; SIGNOFF PASS
r17  633c8cc  corr_sw      GDS        +0.067  0    +0.067  0         0    989,008     release 2.1, r15's layout; SIGNOFF PASS
r17  633c8cc  velour_corr  GDS        +0.497  0    +0.083  0         0    321,045     release 2.1, mends, own 4.09 mW; SIGNOFF PASS
r17  633c8cc  corr_sw      GDS        +0.410  0    +0.038  0         0    1,128,005   release 3.1, r16's layout; SIGNOFF PASS
r17  633c8cc  velour_corr  GDS        +0.585  0    +0.099  0         0    319,930     release 3.1, mends, own 3.78 mW; SIGNOFF PASS
r18  13bf67f  corr_sw      GDS        +0.067  0    +0.067  0         0    989,008     release 2.2, r15's layout; SIGNOFF PASS
r18  13bf67f  velour_corr  GDS        +0.811  0    +0.071  0         0    322,608     release 2.2, mends, own 3.94 mW; SIGNOFF PASS
r18  13bf67f  corr_sw      GDS        +0.410  0    +0.038  0         0    1,128,005   release 3.2, r16's layout; SIGNOFF PASS
r18  13bf67f  velour_corr  GDS        +1.166  0    +0.071  0         0    320,797     release 3.2, mends; mutants FAIL, release run PASS
r19  eb808dd  corr_sw      GDS        +0.067  0    +0.067  0         0    989,008     release 2.2, r18's layout; SIGNOFF PASS
r19  eb808dd  velour_corr  GDS        +0.811  0    +0.071  0         0    322,608     release 2.2, r18's layout, new tests; SIGNOFF PASS
r19  eb808dd  corr_sw      GDS        +0.410  0    +0.038  0         0    1,128,005   release 3.2, r18's layout; SIGNOFF PASS
r19  eb808dd  velour_corr  GDS        +1.166  0    +0.071  0         0    320,797     release 3.2, r18's layout, new tests; SIGNOFF PASS
r20  a3ef535  corr_sw      GDS        +0.067  0    +0.067  0         0    989,008     release 2.3, r15's layout; SIGNOFF PASS
r20  a3ef535  velour_corr  GDS        +0.811  0    +0.071  0         0    322,608     release 2.3, TopMetal2 pairs 5 um; SIGNOFF PASS
r20  a3ef535  corr_sw      GDS        +0.410  0    +0.038  0         0    1,128,005   release 3.3, r16's layout; SIGNOFF PASS
r20  a3ef535  velour_corr  GDS        +1.166  0    +0.071  0         0    320,804     release 3.3, TopMetal2 pairs 5 um; SIGNOFF PASS
===  =======  ===========  =========  ======  ===  ======  ========  ===  ==========  ==========================================

Layout pictures of the placed levels: ``corr_sw_placed.png`` (r02) and
``velour_corr_placed.png`` (r05); of the routed levels:
``corr_sw_routed.png`` and ``velour_corr_routed.png`` (r10, reduced to 1,200
pixels wide and 64 colours from the flow's pictures); of the whole block
from its merged GDS: ``velour_corr_block.png`` (r11, ``make image-block``,
reduced the same way). Release 1.1's routed ECO layouts with the spares in
magenta and the patch in green: ``corr_sw_eco_routed.png`` and
``velour_corr_eco_routed.png`` (r12, ``make eco-images``). Release 1.2's
routed partition with its spares in magenta and the touched nets in yellow,
whole and around the synchronizer's group: ``corr_sw_metal_routed.png`` and
``corr_sw_metal_zoom.png`` (r13, ``make metal-images``, reduced the same
way). Release 2.0's routed levels with their clock gates in magenta and
spare cells in green: ``corr_sw_lp_gates.png`` and
``velour_corr_lp_gates.png`` (r15, ``make lp-images``, reduced the same
way), and release 3.0's: ``corr_sw_l64_gates.png`` and
``velour_corr_l64_gates.png`` (r16, ``make l64-images``, reduced the same
way). The routed tops of releases 2.1 and 3.1, drawn the same way:
``velour_corr_2_1_gates.png`` and ``velour_corr_3_1_gates.png`` (r17), and
of releases 2.2 and 3.2: ``velour_corr_2_2_gates.png`` and
``velour_corr_3_2_gates.png`` (r18). The top's TopMetal1 and TopMetal2 at
the partition's east edge in releases 2.2 and 2.3: ``velour_corr_2_2_straps.png``
and ``velour_corr_2_3_straps.png`` (r20, ``make strap-image``, the first
from a build of 004c076). The DRC column
is the router's own count; the sign-off DRC of each level is in its record.
From r09 on, WNS and hold are the sign-off slack check's worst over every
mode and corner.

RTL freeze is declared at r09, with the RTL of commit 3dce724. A later RTL
change needs a reason from a report, a review finding or a failing test,
recorded with it in its run record.
