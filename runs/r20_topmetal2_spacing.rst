==================================================================
r20 Releases 2.3 and 3.3: TopMetal2 pairs 5 um apart at the top
==================================================================

Releases 2.2 and 3.2 break the kit's rule TM2.bR at the top: TopMetal2
lines wider than 5 um need 5 um of space to any TopMetal2 beside them over
a parallel run of more than 50 um, and each always-on pair of 6 um
TopMetal2 straps stood 2 um apart. Releases 2.3 and 3.3 move each pair's
VSS strap 3 um north (commit 8a15d74) and check the rule with an own rule in
the tops' sign-off DRC (commit a3ef535). The figures below come from ``make
signoff`` on a clean checkout of a3ef535 with an empty build folder, with
``--record``, and from the release runs on the same build.

1 The gaps
==========

The always-on grid of the top lays its TopMetal2 straps in pairs, VDD_AO
then VSS, 6 um wide and 2 um apart (Velour-CORR Specification, section 11):
one pair along the south ring, one along the north ring, and one every
60 um east of the partition, from the partition's edge to the core's. Each
pair's run is 616 um (48 lags) or 640 um (64 lags) east of the partition
and the whole die's width along the rings, so every pair breaks TM2.bR; the
short pairs in the west ring (28 um) do not.

``scripts/topmetal2_wide_space.drc`` checks the rule: the parts of
TopMetal2 wider than 5 um (what survives a shrink by 2.5 um on each side,
grown back), and every TopMetal2 edge that faces one of them closer than
5 um over a projected run of more than 50 um, outside inductor regions.
Each gap is one marker. On the tops of the previous grid, built from
004c076 (whose layout inputs are those of eb808dd, r19), it found:

===========  =====  ===============================================
Top          Gaps   Where
===========  =====  ===============================================
48 lags      25     23 east of the partition, x 2,326.65 to 2,942.88
                    um; the south and north ring, 1.92 to 2,942.88 um
64 lags      26     24 east of the partition, x 2,423.61 to 3,063.84
                    um; the south and north ring
===========  =====  ===============================================

These are the places and counts of the kit's rule as reported for commit
004c076: the south ring's gap centred at (1,472.40, 15.78) and the first
east gap at (2,634.77, 75.80) at 48 lags, and (1,532.88, 15.78) and
(2,743.73, 75.82) at 64 lags.

The sign-off DRC runs the kit's TM2.bR and passed these layouts in r19. The
kit's form of the rule measures TopMetal2 against its own wide parts with a
separation check, in which TopMetal2 shields the wide parts, TopMetal2
themselves: the same form in a stand-alone run on the previous tops found
none of the gaps, and with shielding off (``transparent``), as the own rule
runs, it finds them all. The own rule stands in sign-off through ``[decks]
own`` of both tops' configurations (item ``own/topmetal2_wide_space``).

``make topmetal2-space-selftest`` draws seven small layouts. Two 6 um lines
2 um apart over 60 um, a 2 um line 4.9 um beside a 6 um line over 100 um,
and a 6 um line drawn as two overlapping rectangles are flagged; 6 um lines
5 um apart, a run of exactly 50 um, 5 um lines 2 um apart and a pair under
an inductor region pass. CI runs it.

2 The mend
==========

Each always-on pair's VSS strap stands 5 um from its VDD_AO strap
(``topmetal2_spacing`` in ``flow/velour_corr.tcl``). What the chip sees stays:

* The VDD_AO straps, which hold the four always-on taps, keep their tracks,
  8 um above the core's edge and a pitch apart.
* The partition's VSS and VDD_SW straps, which hold the other twelve taps,
  keep their tracks (``partition_ground_rise``), 3 um below the always-on
  VSS straps' new tracks.
* The ground bridges on the partition's VSS tracks overlap the always-on VSS
  straps by 3 um over 18 um at each end. Their run 2 um beside the VDD_AO
  straps is 18 um, under the rule's 50 um.

The source points that ``make power-sources`` writes from the new grid are
byte-identical to the committed ones, and the abstract comparison passed
(section 3), so the taps, pins and outline of both abstracts are those of
the released ones.

The partitions' grid databases came out byte-identical, so no later stage of
the partitions ran again. At the tops the final DEF files differ from those
of 004c076's build as follows:

* 48 lags: only the special nets (the VSS straps, their TopVia2 arrays) and
  the VSS port's shapes. Cells, placement and signal wires are the same.
* 64 lags: the same, and one more hold buffer (``hold4137``, 14,398 cells
  and 320,804.1 um2 for 14,397 and 320,796.8) with the wires of the nets
  beside it, and the fill around it.

The picture ``velour_corr_2_2_straps.png`` shows release 2.2 at the
partition's east edge (x = 2,290 to 2,410 um, y = 55 to 155 um) and
``velour_corr_2_3_straps.png`` release 2.3: the partition's ground strap
and its bridge enter from the west, and the always-on VSS strap now starts
3 um above it, 5 um from the VDD_AO strap below.

3 Sign-off
==========

``make signoff`` ran on a clean clone of a3ef535 with an empty build folder
and ``SIGNOFF_FLAGS=--record``, and passed whole: every own check of both
releases, the four record runs, the dump-window runs, the power breakdowns
and the abstract comparison, which found both abstracts' outline, pins and
supply taps equal to the released ones (127 min, exit 0, the machine
loaded). The source point files it wrote equal the committed ones. The
release runs started as each record run ended, on the same build.

=================  ==============================  ==============================
Configuration      Record run                      Release run
=================  ==============================  ==============================
corr_sw_lp         SIGNOFF PASS, 28 checks         SIGNOFF PASS, 30 checks
corr_sw_l64        SIGNOFF PASS, 27 checks         SIGNOFF PASS, 29 checks
velour_corr_lp     SIGNOFF PASS, 29 checks         SIGNOFF PASS, 31 checks
velour_corr_l64    SIGNOFF PASS, 29 checks         SIGNOFF PASS, 31 checks
=================  ==============================  ==============================

The record runs compared no lock (N/A): the locked limits were not beside
the clean clone when they started. They were placed there before the release
runs, which compared them (LOCK PASS); the two partitions' release runs
were started again for it. The record runs' counts are one below r19's
for that check; the release runs' equal r19's.

The own rule passed on both new tops in the record and the release runs.
The sign-off DRC's items passed, as did LVS, antennas and routing. The
kit's extra rules, run on both new tops with ``--only drc`` and an
``--out`` of their own (``signoff/velour_corr_lp.extra_rules.toml`` and
``velour_corr_l64.extra_rules.toml``), passed::

   PASS  drc          3 of 3 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 2641 s

Recorded figures that moved (``runs/signoff.csv``), all at the tops:

===============  ====================  =============  =============
Top              Figure                r19            r20
===============  ====================  =============  =============
48 lags          setup slack (ns)      0.810704       0.810521
48 lags          power (mW)            46.2090        46.2092
48 lags          top's own power (mW)  3.9436         3.9438
64 lags          setup slack (ns)      1.16577        1.16587
64 lags          hold slack (ns)       0.071049       0.071046
64 lags          cell area (um2)       320,797        320,804
64 lags          power (mW)            66.7392        66.7393
64 lags          wire length (um)      1,220,100      1,220,090
===============  ====================  =============  =============

The static drop is that of r18 at the tops, at most 0.101% (48 lags) and
0.149% (64 lags) in the rounds window, VSS the worst rail, and 0.107% and
0.159% in the dump window; the top's own power is 3.94 and 4.88 mW at
48 lags, the top's whole power 66.74 and 68.64 mW at 64 lags, as in r18.
The mutants check caught 27 of 30 at the 48-lag top and 26 of 30 at the
64-lag top, as in r19, and 30 of 30 in both partitions. The testbench took
106 s and 126 s in the tops' record runs and 126 s and 137 s in the
partitions', on a loaded machine.

4 Not done
==========

* The kit's recommended rules other than TM2.bR were not checked with an
  own rule; the sign-off DRC runs them in the kit's form, whose checks of
  one layer against a part of itself may be blind in the same way.
* The GDS files of releases 1.0 to 3.1 were not checked with the own rule;
  their tops have the same pairs of straps.
* The partitions have no TopMetal2, and their configurations do not run
  the own rule.
