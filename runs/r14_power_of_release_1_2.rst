=================================================
r14 Power of release 1.2 by group, unit and cycle
=================================================

Release 2.0 starts from a measurement of release 1.2, taken before any
RTL is changed. The figures are those of sign-off's own power check of the
final layouts (typical corner, 1.20 V, 25 C, activity of the workload) in
the rounds window and in the dump window, from the sign-off runs of release
1.2's layouts (commit a8a3c14) recorded in r13. No check was run again. The new
target ``make power-breakdown`` reads each run's ``power/instances.tsv``,
``activity/activity.tcl``, ``layout/final.v`` and ``report.json``, sorts
every cell into a group and a unit, and fails when a table total and the
report's figure differ by more than 0.1 %. It takes the four run folders
from make variables, so the same target will measure release 2.0's runs.

1 Method
========

Cells are grouped as the report groups them. A cell whose every output is
on a net that the clocks reach through buffers, inverters and clock gates
is clock tree, flops and latches are registers, the SRAMs are memories and
the rest is combinational. Leakage is contained in these columns and is
shown once more on its own. Clock-tree cells are charged to the unit whose
sinks they drive, and to the shared clock tree when the sinks belong to
more than one unit. Combinational cells are charged to the unit whose
registers capture their outputs. The top's report carries the partition as
a macro at the partition's rounds figure (61.983 mW) in both windows, so
the top rows hold the top's own cells and its two SRAMs only.

Every table total agrees with its report to within 0.001 %::

  Partition, rounds: total          table   61.9830 mW  report   61.9830 mW  difference -0.0000 mW
  Partition, dump: total            table   48.4447 mW  report   48.4447 mW  difference +0.0000 mW
  Top, rounds: total                table    8.9740 mW  report    8.9740 mW  difference -0.0000 mW
  Top, dump: total                  table    9.4586 mW  report    9.4586 mW  difference -0.0000 mW
  power breakdown: PASS, every table total within 0.1 % of the report

2 Groups
========

The groups of both levels in both windows are given below (mW).

=================  ==========  =========  ========  =============  =======  ======  ========
Level and window   Clock tree  Registers  Memories  Combinational  Leakage   Total  Sign-off
=================  ==========  =========  ========  =============  =======  ======  ========
Partition, rounds      16.696     31.680     7.641          5.966    0.014  61.983    61.983
Partition, dump        14.745     25.834     3.628          4.238    0.014  48.445    48.445
Top, rounds             2.614      6.035     0.043          0.282    0.004   8.974     8.974
Top, dump               2.615      6.039     0.388          0.416    0.004   9.459     9.459
=================  ==========  =========  ========  =============  =======  ======  ========

Registers draw half of the partition's power and the clock tree a
quarter. The lanes alone take 27.7 mW (44.7 %) in the rounds window. A
third of all register power (10.98 mW of 31.68 mW) is spent in flops that
are clocked in at least 95 % of cycles and change in fewer than 2 %: the
delay lines' ``din``, ``out_data`` and ``addr`` (2.60 mW), the boundary
registers (1.56 mW), the code stores' read and write registers (1.43 mW),
the sequencer's delay table and stamps (1.43 mW) and the dump unit
(1.27 mW, which has nothing to do in the rounds window). The delay lines
add 3.81 mW of clock tree, the largest share of any unit after the lanes.

The two coherent stores draw 7.58 mW, 99 % of the partition's memory power.
Both ports of each are enabled in 73.6 % (read) and 73.4 % (write) of the
cycles of the rounds window, because every round reads the next channel's
accumulators back and writes the finished ones. The RTL uses these reads,
except in the first round of an epoch, which reads nothing. The lanes'
shadow chain (1536 flops, 7.56 mW) is shifted whenever the lanes are busy,
whatever the store mode. Its contents are taken at the next exchange, so the
shifting ahead of a first round is wasted, because that exchange takes zero
(``zero_start``). In the dump window, where dump and first rounds alternate
(each 49.9 % of cycles), this is the shadow chain's dump-round work. The correlator waits in 1.9 % of
the cycles of the rounds window (``u_lane_array.busy`` low, the sequencer in
WAIT), and its lanes are idle in 33.4 % of the cycles of the dump window.

On the top, the incoherent sum takes 4.12 mW of the top's own 8.97 mW, and
4.84 mW of the top's 6.04 mW of register power is held in the same way.


3 Partition by unit
===================

The partition's power by unit in the rounds window is given in the
following table (mW). Clock-tree cells whose sinks lie in more than one
unit form the shared clock tree.

========================  ==========  =========  ========  =============  =======  ======  =====
Unit                      Clock tree  Registers  Memories  Combinational  Leakage   Total      %
========================  ==========  =========  ========  =============  =======  ======  =====
Lanes                          6.301     16.584     0.000          4.846    0.005  27.731   44.7
Carrier NCO (theta)            0.038      0.624     0.000          0.129    0.000   0.791    1.3
Code NCO (frac)                0.020      0.908     0.000          0.212    0.000   1.140    1.8
Replica generator, other       0.319      0.990     0.000          0.080    0.001   1.388    2.2
Replica window                 0.310      1.546     0.000          0.116    0.000   1.972    3.2
Delay lines                    3.808      2.813     0.053          0.163    0.002   6.836   11.0
Code stores                    0.362      1.461     0.013          0.005    0.001   1.841    3.0
Coherent stores                0.339      1.168     7.575          0.230    0.001   9.312   15.0
Dump                           0.329      1.269     0.000          0.009    0.000   1.608    2.6
Sequencer                      0.295      1.547     0.000          0.049    0.000   1.892    3.1
Sample front end               0.184      0.718     0.000          0.108    0.000   1.011    1.6
Batch buffer                   0.122      0.441     0.000          0.011    0.001   0.574    0.9
Reset synchronizers            0.008      0.012     0.000          0.000    0.000   0.019    0.0
Spare cells                    0.000      0.010     0.000          0.000    0.000   0.010    0.0
Boundary registers             0.210      1.589     0.000          0.008    0.000   1.807    2.9
Shared clock tree              4.052      0.000     0.000          0.000    0.000   4.052    6.5
Unattributed                   0.000      0.000     0.000          0.000    0.000   0.000    0.0
Total                         16.696     31.680     7.641          5.966    0.014  61.983  100.0
========================  ==========  =========  ========  =============  =======  ======  =====

The same in the dump window is given in the following table (mW).

========================  ==========  =========  ========  =============  =======  ======  =====
Unit                      Clock tree  Registers  Memories  Combinational  Leakage   Total      %
========================  ==========  =========  ========  =============  =======  ======  =====
Lanes                          4.354     11.171     0.000          3.147    0.005  18.672   38.5
Carrier NCO (theta)            0.037      0.464     0.000          0.089    0.000   0.590    1.2
Code NCO (frac)                0.019      0.660     0.000          0.146    0.000   0.825    1.7
Replica generator, other       0.319      0.954     0.000          0.058    0.001   1.331    2.7
Replica window                 0.310      1.491     0.000          0.082    0.000   1.883    3.9
Delay lines                    3.808      2.917     0.030          0.112    0.002   6.867   14.2
Code stores                    0.362      1.477     0.006          0.003    0.001   1.848    3.8
Coherent stores                0.339      1.028     3.592          0.189    0.001   5.149   10.6
Dump                           0.329      1.341     0.000          0.261    0.000   1.931    4.0
Sequencer                      0.295      1.556     0.000          0.049    0.000   1.900    3.9
Sample front end               0.184      0.740     0.000          0.068    0.000   0.992    2.0
Batch buffer                   0.122      0.441     0.000          0.011    0.001   0.574    1.2
Reset synchronizers            0.008      0.012     0.000          0.000    0.000   0.019    0.0
Spare cells                    0.000      0.010     0.000          0.000    0.000   0.011    0.0
Boundary registers             0.210      1.570     0.000          0.022    0.000   1.802    3.7
Shared clock tree              4.051      0.000     0.000          0.000    0.000   4.051    8.4
Unattributed                   0.000      0.000     0.000          0.000    0.000   0.000    0.0
Total                         14.745     25.834     3.628          4.238    0.014  48.445  100.0
========================  ==========  =========  ========  =============  =======  ======  =====

4 Top by unit
=============

The top's own power by unit in the rounds window is given in the following
table (mW).

=======================================  ==========  =========  ========  =============  =======  =====  =====
Unit                                     Clock tree  Registers  Memories  Combinational  Leakage  Total      %
=======================================  ==========  =========  ========  =============  =======  =====  =====
Register file                                 0.246      0.180     0.000          0.001    0.002  0.427    4.8
Timebase                                      0.059      0.344     0.000          0.005    0.000  0.408    4.5
Power sequencer                               0.029      0.037     0.000          0.000    0.000  0.066    0.7
Clamps and boundary registers                 0.153      1.203     0.000          0.003    0.000  1.359   15.1
Incoherent sum                                0.612      3.211     0.043          0.254    0.001  4.120   45.9
Stream                                        0.048      0.247     0.000          0.018    0.000  0.313    3.5
Bridge, snapshot, steering, run control       0.133      0.773     0.000          0.000    0.000  0.906   10.1
Reset synchronizers                           0.000      0.029     0.000          0.000    0.000  0.029    0.3
Spare cells                                   0.000      0.000     0.000          0.000    0.000  0.000    0.0
Other units                                   0.000      0.010     0.000          0.002    0.000  0.012    0.1
Shared clock tree                             1.326      0.000     0.000          0.000    0.000  1.326   14.8
Unattributed                                  0.000      0.000     0.000          0.000    0.000  0.000    0.0
Clock to the partition                        0.008      0.000     0.000          0.000    0.000  0.008    0.1
Total                                         2.614      6.035     0.043          0.282    0.004  8.974  100.0
=======================================  ==========  =========  ========  =============  =======  =====  =====

The same in the dump window is given in the following table (mW).

=======================================  ==========  =========  ========  =============  =======  =====  =====
Unit                                     Clock tree  Registers  Memories  Combinational  Leakage  Total      %
=======================================  ==========  =========  ========  =============  =======  =====  =====
Register file                                 0.247      0.185     0.000          0.007    0.002  0.438    4.6
Timebase                                      0.059      0.344     0.000          0.005    0.000  0.407    4.3
Power sequencer                               0.029      0.037     0.000          0.000    0.000  0.066    0.7
Clamps and boundary registers                 0.153      1.217     0.000          0.055    0.000  1.424   15.1
Incoherent sum                                0.612      3.193     0.388          0.329    0.001  4.522   47.8
Stream                                        0.049      0.255     0.000          0.018    0.000  0.323    3.4
Bridge, snapshot, steering, run control       0.133      0.770     0.000          0.000    0.000  0.903    9.5
Reset synchronizers                           0.000      0.029     0.000          0.000    0.000  0.029    0.3
Spare cells                                   0.000      0.000     0.000          0.000    0.000  0.000    0.0
Other units                                   0.000      0.010     0.000          0.002    0.000  0.012    0.1
Shared clock tree                             1.326      0.000     0.000          0.000    0.000  1.326   14.0
Unattributed                                  0.000      0.000     0.000          0.000    0.000  0.000    0.0
Clock to the partition                        0.008      0.000     0.000          0.000    0.000  0.008    0.1
Total                                         2.615      6.039     0.388          0.416    0.004  9.459  100.0
=======================================  ==========  =========  ========  =============  =======  =====  =====

5 Cycle by cycle
================

The lanes take 45 % of the partition's power. Their accumulators are
clocked in 98.1 % of cycles and their shadow chain in 73.4 %, and these
registers draw 16.58 mW with another 6.30 mW in their clock tree. The
coherent stores draw 7.58 mW because both ports of both SRAMs are enabled
in about three quarters of all cycles. A third of the register power of
the partition (10.98 mW) and four fifths of the top's (4.84 mW) goes to
flops that are clocked in every cycle but change in fewer than 2 % of
cycles. These are mostly wide data, address and stamp registers outside
the lanes, and the whole dump unit outside the dump window.

The registers that are clocked while they hold are given in the following
table (mW). A register is held when it is clocked in at least 95 % of
cycles and changes in fewer than 2 %.

===============================================  =====  ======  =========  =========  =======  ================  ================  ==============
Register                                         Flops      mW  Clocked %  Changed %  Held mW  Clocked % (dump)  Changed % (dump)  Held mW (dump)
===============================================  =====  ======  =========  =========  =======  ================  ================  ==============
``u_delay_line.out_data[*]``                       256   1.107      100.0       0.81    1.107             100.0              0.60           1.158
``u_delay_line.din[*][*]``                         256   1.111      100.0       0.23    1.111             100.0              0.16           1.146
``u_sample_select.round_batch[*]``                 128   0.499      100.0       0.20    0.499             100.0              0.12           0.535
``u_sequencer.delay[*][*]``                         96   0.478      100.0       0.00    0.478             100.0              0.00           0.477
``u_lane_array.g_lane[*].u_lane.shadow_tap[*]``     96   0.404      100.0       1.16    0.404             100.0              0.79           0.394
``u_code_store.rd_c[*]``                            64   0.285      100.0       1.17    0.285             100.0              0.70           0.295
``u_code_store.rd_b[*]``                            64   0.286      100.0       1.15    0.286             100.0              0.68           0.292
``u_delay_line.addr[*][*]``                         64   0.265      100.0       0.95    0.223             100.0              0.64           0.263
``cs_wdata_in[*]``                                  32   0.160      100.0       0.00    0.160             100.0              0.00           0.160
``u_code_store.b_din[*]``                           32   0.160      100.0       0.00    0.160             100.0              0.00           0.160
``u_code_store.c_din[*]``                           32   0.160      100.0       0.00    0.160             100.0              0.00           0.160
``u_code_store.apb_wdata[*]``                       32   0.160      100.0       0.00    0.160             100.0              0.00           0.159
``cs_rdata[*]``                                     32   0.160      100.0       0.00    0.160             100.0              0.00           0.159
``u_sequencer.epoch_stamp[*]``                      32   0.159      100.0       0.00    0.159             100.0              0.00           0.159
``u_dump_power.dump_stamp[*]``                      32   0.158      100.0       0.00    0.158             100.0              0.00           0.158
``sts_stamp[*]``                                    32   0.158      100.0       0.00    0.158             100.0              0.00           0.158
``dump_stamp[*]``                                   32   0.158      100.0       0.00    0.158             100.0              0.00           0.158
``u_code_store.cs_rdata[*]``                        32   0.158      100.0       0.00    0.158             100.0              0.00           0.158
``sts_batches[*]``                                  32   0.154      100.0       0.03    0.154             100.0              0.02           0.157
``u_batch_buffer.fill_stamp[*]``                    32   0.151      100.0       0.02    0.151             100.0              0.02           0.155
All registers                                     8500  31.670                         10.975                                               9.768
===============================================  =====  ======  =========  =========  =======  ================  ================  ==============

The top's registers of the same kind are given in the following table (mW).

=================================  =====  =====  =========  =========  =======  ================  ================  ==============
Register                           Flops     mW  Clocked %  Changed %  Held mW  Clocked % (dump)  Changed % (dump)  Held mW (dump)
=================================  =====  =====  =========  =========  =======  ================  ================  ==============
``u_incoherent_sum.sum_stamp[*]``     64  0.332      100.0       0.00    0.332             100.0              0.00           0.329
``u_incoherent_sum.read_data[*]``     64  0.314      100.0       0.50    0.300             100.0              0.49           0.284
``u_incoherent_sum.mem_din[*]``       64  0.330      100.0       0.00    0.330             100.0              4.00           0.203
``u_incoherent_sum.stamp[*]``         32  0.165      100.0       0.00    0.165             100.0              0.00           0.165
``u_isolation.dump_stamp[*]``         32  0.158      100.0       0.00    0.158             100.0              0.00           0.161
``u_incoherent_sum.discarded[*]``     32  0.160      100.0       0.00    0.160             100.0              0.00           0.160
``u_cs_bridge.cs_wdata[*]``           32  0.160      100.0       0.00    0.160             100.0              0.00           0.160
``u_isolation.cs_rdata[*]``           32  0.159      100.0       0.00    0.159             100.0              0.00           0.159
``u_cs_bridge.rdata[*]``              32  0.158      100.0       0.00    0.158             100.0              0.00           0.158
``u_isolation.sts_stamp[*]``          32  0.158      100.0       0.00    0.158             100.0              0.00           0.158
All registers                       3173  6.035                          4.840                                               4.076
=================================  =====  =====  =========  =========  =======  ================  ================  ==============

The held register power by unit is given in the following tables (mW).

========================  ===============  =============
Partition unit            Held mW, rounds  Held mW, dump
========================  ===============  =============
Delay lines                         2.595          2.832
Boundary registers                  1.555          1.382
Code stores                         1.432          1.477
Sequencer                           1.434          1.442
Dump                                1.269          0.403
Lanes                               0.914          0.441
Replica generator, other            0.615          0.656
Sample front end                    0.568          0.603
Batch buffer                        0.285          0.289
Coherent stores                     0.159          0.095
Replica window                      0.118          0.117
Carrier NCO (theta)                 0.020          0.020
Reset synchronizers                 0.011          0.010
========================  ===============  =============


=======================================  ===============  =============
Top unit                                 Held mW, rounds  Held mW, dump
=======================================  ===============  =============
Incoherent sum                                     2.472          1.855
Clamps and boundary registers                      1.160          1.016
Bridge, snapshot, steering, run control            0.741          0.735
Timebase                                           0.304          0.304
Stream                                             0.127          0.132
Reset synchronizers                                0.020          0.020
Other units                                        0.010          0.010
Register file                                      0.005          0.005
=======================================  ===============  =============

The enables of every SRAM, as the share of cycles in which each is high,
are given in the following table.

=================  ===============================================  =====  =======  =======  =======  =======  =======  =======  =======
Window                                                      Memory     mW  A_MEN %  A_REN %  A_WEN %  B_MEN %  B_REN %  B_WEN %  A_CLK %
=================  ===============================================  =====  =======  =======  =======  =======  =======  =======  =======
Partition, rounds                 ``u_code_store.u_store_b.u_mem``  0.006      2.4      2.4      0.0                                 100
Partition, rounds                 ``u_code_store.u_store_c.u_mem``  0.006      2.4      2.4      0.0                                 100
Partition, rounds             ``u_coherent_store.u_store_0.u_mem``  3.787     73.6     73.6      0.0     73.4      0.0     73.4      100
Partition, rounds             ``u_coherent_store.u_store_1.u_mem``  3.788     73.6     73.6      0.0     73.4      0.0     73.4      100
Partition, rounds           ``u_delay_line.g_line[0].u_mem.u_mem``  0.006      3.6      2.8      0.8                                 100
Partition, rounds           ``u_delay_line.g_line[1].u_mem.u_mem``  0.006      3.5      2.8      0.7                                 100
Partition, rounds           ``u_delay_line.g_line[2].u_mem.u_mem``  0.006      3.2      2.5      0.7                                 100
Partition, rounds           ``u_delay_line.g_line[3].u_mem.u_mem``  0.006      3.2      2.5      0.7                                 100
Partition, rounds           ``u_delay_line.g_line[4].u_mem.u_mem``  0.006      3.3      2.5      0.8                                 100
Partition, rounds           ``u_delay_line.g_line[5].u_mem.u_mem``  0.007      3.6      2.8      0.8                                 100
Partition, rounds           ``u_delay_line.g_line[6].u_mem.u_mem``  0.007      3.6      2.8      0.8                                 100
Partition, rounds           ``u_delay_line.g_line[7].u_mem.u_mem``  0.008      3.6      2.8      0.8                                 100
Partition, dump                   ``u_code_store.u_store_b.u_mem``  0.003      1.4      1.4      0.0                                 100
Partition, dump                   ``u_code_store.u_store_c.u_mem``  0.003      1.4      1.4      0.0                                 100
Partition, dump               ``u_coherent_store.u_store_0.u_mem``  1.767     49.8     49.8      0.0     49.8      0.0     49.8      100
Partition, dump               ``u_coherent_store.u_store_1.u_mem``  1.825     51.7     51.7      0.0     49.8      0.0     49.8      100
Partition, dump             ``u_delay_line.g_line[0].u_mem.u_mem``  0.003      2.1      1.6      0.5                                 100
Partition, dump             ``u_delay_line.g_line[1].u_mem.u_mem``  0.003      2.2      1.6      0.6                                 100
Partition, dump             ``u_delay_line.g_line[2].u_mem.u_mem``  0.005      2.8      2.2      0.6                                 100
Partition, dump             ``u_delay_line.g_line[3].u_mem.u_mem``  0.004      2.8      2.2      0.6                                 100
Partition, dump             ``u_delay_line.g_line[4].u_mem.u_mem``  0.004      2.6      2.2      0.5                                 100
Partition, dump             ``u_delay_line.g_line[5].u_mem.u_mem``  0.004      2.1      1.6      0.5                                 100
Partition, dump             ``u_delay_line.g_line[6].u_mem.u_mem``  0.003      2.1      1.6      0.5                                 100
Partition, dump             ``u_delay_line.g_line[7].u_mem.u_mem``  0.004      2.1      1.6      0.5                                 100
Top, rounds        ``u_incoherent_sum.g_buffer[0].u_buffer.u_mem``  0.042      9.5      9.5      0.0                                 100
Top, rounds        ``u_incoherent_sum.g_buffer[1].u_buffer.u_mem``  0.001      0.7      0.7      0.0                                 100
Top, dump          ``u_incoherent_sum.g_buffer[0].u_buffer.u_mem``  0.055     11.0     11.0      0.0                                 100
Top, dump          ``u_incoherent_sum.g_buffer[1].u_buffer.u_mem``  0.332     24.5      0.0     24.5                                 100
=================  ===============================================  =====  =======  =======  =======  =======  =======  =======  =======

The activity of the lanes' datapath, the replica window and the dump unit
is given in the following table.

=================  ===============================================  =====  =====  =========  =========
Window                                                    Register  Flops     mW  Clocked %  Changed %
=================  ===============================================  =====  =====  =========  =========
Partition, rounds       ``u_lane_array.g_lane[*].u_lane.acc_i[*]``    768  4.018       98.1      16.29
Partition, rounds       ``u_lane_array.g_lane[*].u_lane.acc_q[*]``    768  4.009       98.1      16.28
Partition, rounds      ``u_lane_array.g_lane[*].u_lane.shadow[*]``   1536  7.564       73.4      21.43
Partition, rounds  ``u_lane_array.g_lane[*].u_lane.shadow_tap[*]``     96  0.404      100.0       1.16
Partition, rounds         ``u_lane_array.g_lane[*].u_lane.tap[*]``     96  0.434       98.1       4.22
Partition, dump         ``u_lane_array.g_lane[*].u_lane.acc_i[*]``    768  2.789       66.5      11.94
Partition, dump         ``u_lane_array.g_lane[*].u_lane.acc_q[*]``    768  2.802       66.5      12.01
Partition, dump        ``u_lane_array.g_lane[*].u_lane.shadow[*]``   1536  4.752       49.9      11.43
Partition, dump    ``u_lane_array.g_lane[*].u_lane.shadow_tap[*]``     96  0.394      100.0       0.79
Partition, dump           ``u_lane_array.g_lane[*].u_lane.tap[*]``     96  0.298       66.6       3.00
Partition, rounds                   ``u_replica_window.window[*]``    224  1.090      100.0       7.80
Partition, dump                     ``u_replica_window.window[*]``    224  1.043      100.0       5.77
Partition, rounds                   ``u_dump_power.dump_power[*]``     32  0.159      100.0       0.00
Partition, rounds                       ``u_dump_power.hold_i[*]``     16  0.080      100.0       0.00
Partition, rounds                       ``u_dump_power.hold_q[*]``     16  0.081      100.0       0.00
Partition, rounds                       ``u_dump_power.square[*]``     32  0.159      100.0       0.00
Partition, rounds                     ``u_dump_power.square_i[*]``     32  0.159      100.0       0.00
Partition, dump                     ``u_dump_power.dump_power[*]``     32  0.163      100.0       7.94
Partition, dump                         ``u_dump_power.hold_i[*]``     16  0.079      100.0       9.09
Partition, dump                         ``u_dump_power.hold_q[*]``     16  0.078      100.0       8.67
Partition, dump                         ``u_dump_power.square[*]``     32  0.187      100.0      14.43
Partition, dump                       ``u_dump_power.square_i[*]``     32  0.163      100.0       7.45
=================  ===============================================  =====  =====  =========  =========

The correlator waits when the lanes are not busy. The duty of the lanes'
busy flag and of the sequencer's state bits (WAIT is 3'b011, ROUND is
3'b100) is given in the following table.

=================  ======================================  ======  =================
Window                                                Pin  High %  Changes per cycle
=================  ======================================  ======  =================
Partition, rounds     ``u_lane_array.busy$_DFFE_PN0P_.Q``    98.1             0.0016
Partition, dump       ``u_lane_array.busy$_DFFE_PN0P_.Q``    66.6             0.0100
Partition, rounds  ``u_sequencer.state[0]$_DFFE_PN0P_.Q``     1.9             0.0016
Partition, rounds  ``u_sequencer.state[1]$_DFFE_PN0P_.Q``     1.9             0.0016
Partition, rounds  ``u_sequencer.state[2]$_DFFE_PN0P_.Q``    98.1             0.0016
Partition, dump    ``u_sequencer.state[0]$_DFFE_PN0P_.Q``     0.0             0.0000
Partition, dump    ``u_sequencer.state[1]$_DFFE_PN0P_.Q``     0.0             0.0000
Partition, dump    ``u_sequencer.state[2]$_DFFE_PN0P_.Q``   100.0             0.0000
=================  ======================================  ======  =================

6 Not checked
=============

The breakdown charges a combinational cell to one unit by a
majority of the registers it feeds, so cells shared between units (the
lanes' control, for example) go to one of them. The top's report of the
rounds window has the verdict FAIL, because its ``frozen`` check ended in an
error ("frozen.start is the final layout itself"). Its power and IR checks
passed and are the ones read here.
