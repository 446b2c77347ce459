Power breakdown of release 1.2
==============================

Sign-off gives release 1.2 (clean run 8, commit 6b42d66) 182.99 mW for the block and 41.22 mW
for one partition at the peak workload. This record says where that power goes, what activity
it rests on and which changes it justifies. It reads clean run 8's sign-off folders of both
levels (report.json, power/instances.tsv, activity/activity.tcl) and the final netlists of
part_route_11 and top_route_17. The tables are printed by flow/power_breakdown.py
(`make power-breakdown`), and the estimates come from flow/power_estimate.tcl. Nothing in the
design was changed for this record.

How sign-off takes its activity
-------------------------------

The power check runs the bench's workload case on the final netlist (Verilator, the kit's cell
models) and counts every net's toggles and time high from workload_start_ns to workload_end_ns,
756,258 to 1,008,511 ns, which is 252,253 ns or 30,268 cycles of clk. The two iterations of the
peak workload take 30,249 of them. Each pin of the netlist gets its net's toggle rate and duty
(76,962 pins in the partition and 71,796 in the top, and power/unannotated.txt is empty at both
levels), and OpenSTA reports power at typ_1p20V_25C with the typical extraction. Glitches are
not counted. At the top, each partition instance is charged the partition's own sign-off power,
so the top's figure is 4 x 41.216 mW = 164.866 mW plus its own 18.12 mW.

An SRAM's clock energy depends on the states of A_MEN, A_WEN and A_REN in its Liberty (36.0 pJ a
read and 42.3 pJ a write at typical, nothing with A_MEN low). OpenSTA weights each state by the
product of the pins' duties, as if the three were independent. A partition bank with A_REN high
on 47.7% and A_WEN on 47.0% of the cycles is charged 3.58 mW, while its reads and writes at
their own energies would take 4.45 mW. The figure still falls in proportion to the enabled
cycles, which is what a change of the access pattern would move.

The flow's own estimate
-----------------------

flow/power_estimate.tcl reads a stage's database at the typical corner and applies sign-off's
activity file by pin name, leaving the clock network to the activity that the clock and the
gates' enables propagate. On part_route_11's final database with sign-off's typical SPEF it
gives 41.0 mW against sign-off's 41.22 (clock tree 7.57 mW in both). On the same partition's
global-route database, with the router's wires estimated, it gives 41.4 mW, and on its tree
database with placement wires 39.4 mW, of which the logic reads 1.2 mW light. Changes are
therefore judged at global route with this activity, or with a new design's own activity from
its first routed run. Without the simulated activity (OpenSTA's default of 0.1 on inputs) the
final partition reads 105 mW, with 63 mW in logic and only 4.45 mW in the four SRAMs, so no
vectorless figure is used.

Leakage at slow_1p08V_125C, read the same way with the slow Liberty, is 0.027 mW for the
partition and 0.029 mW for the top's own cells, against 0.0055 and 0.0061 mW at typical. Even at
the instrument's 110 C junction it stays under 0.2% of the block's power (an estimate: the kit
has no Liberty at 110 C).

Partition
---------

=======================  ======  ===========  ============  ==========  ========
group                    cells   internal mW  switching mW  leakage mW  total mW
=======================  ======  ===========  ============  ==========  ========
SRAM macros              4       14.276       0.046         0.0008      14.322
registers                2,099   9.894        0.883         0.0015      10.779
clock buffers            636     4.451        3.114         0.0005      7.565
logic                    16,281  1.656        3.149         0.0019      4.807
repair and port buffers  4,482   1.096        2.640         0.0009      3.737
clock gates              2       0.005        0.002         0.0000      0.007
=======================  ======  ===========  ============  ==========  ========

The four banks are enabled on 94.6 to 94.7% of the cycles (28,625 to 28,674 of 30,268), reading
on 47.7% and writing on 47.0%. In an FFT pass every bank reads or writes in every cycle, since
each butterfly reads two words from one class and writes two into the other, and the FFT passes
are 79% of an iteration. The turns, the filter and the edge update use the rest. Their clock pins
see every edge of clk, but an edge with A_MEN low costs nothing in the Liberty.

===========================  ============  ====================  =======  ========
unit                         registers mW  logic and buffers mW  SRAM mW  total mW
===========================  ============  ====================  =======  ========
g_bank.u_sram                2.285         1.635                 14.322   18.242
u_datapath                   6.476         5.624                 0.000    12.100
clock tree                   0.000         7.565                 0.000    7.565
registers of ftr_part        0.899         0.495                 0.000    1.394
outputs and scan paths       0.000         0.647                 0.000    0.647
u_stream_address             0.608         0.027                 0.000    0.635
g_bank.u_mbist               0.211         0.093                 0.000    0.304
u_turn_address               0.130         0.002                 0.000    0.132
u_fft_address                0.095         0.006                 0.000    0.101
u_filter_address             0.068         0.001                 0.000    0.069
===========================  ============  ====================  =======  ========

Logic and buffers are counted with the unit of the nearest registers they feed. The bank pin
registers and the logic in front of them (g_bank.u_sram) include the write-data selection from
the datapath's four results and the exchange inputs, and the long nets to the banks.

==============================  =====  =====  =================  ===============
register group                  flops  mW     clock edges/cycle  Q toggles/cycle
==============================  =====  =====  =================  ===============
g_bank.u_sram.wr_data           128    0.969  1.000              0.436
u_datapath.p0_line              192    0.942  0.885              0.015
g_bank.u_sram.rdata             128    0.830  1.000              0.225
u_stream_address.edge_points    90     0.474  1.000              0.006
u_datapath.weight               64     0.271  0.885              0.004
g_bank.u_sram.rd_addr           36     0.208  1.000              0.165
xo_data0, xo_data1              64     0.415  1.000              0.250
g_bank.u_sram.wr_addr           36     0.204  1.000              0.158
load_data                       32     0.158  1.000              0.042
u_datapath filter and pending   100    0.440  0.885              0.015
g_bank.u_mbist.dout_padded      128    0.167  0.000              0.000
==============================  =====  =====  =================  ===============

A flop that is clocked and holds costs about 5.5 uW at the full clock rate, with another 3.5 uW
or so for its share of the tree. 629 flops are clocked on more than half the cycles and toggle on
fewer than one cycle in 20, and they take 3.02 mW. They hold through a multiplexer in front of D
(p0_line, edge_points, weight, load_data, the filter lane's registers and pending). The bank
write-data registers load on every cycle, zeros included when no write follows, while their bank
writes on 47% of the cycles, and the read-data registers hold on the other half through their
multiplexer. The exchange output registers load every cycle while the exchange is valid on
10.5% of them.

The datapath's gate (u_datapath_gate) is open on 88.5% of the cycles, and the datapath carries a
butterfly on 81.2% of them (cap_butterfly high) and filter quads on most of the rest, so its
arithmetic toggles little on cycles whose result nothing uses. The 1,109 registers behind the
gate toggle on 30 to 40% of the cycles. The MBIST engines' gate is closed in the workload, and
their 128 capture registers still take 0.17 mW from the bank outputs at their D pins.

All 636 clock buffers are sg13g2_buf_8, 396 of them leaves of six flops or fewer. The repair and
port buffers (1,340 inserted for wire length and 2,148 by the placement repair) take 3.74 mW,
2.64 mW of it in the nets they drive, most of which the nets' length would cost without them.

Top
---

=======================  ======  ===========  ============  ==========  ========
group                    cells   internal mW  switching mW  leakage mW  total mW
=======================  ======  ===========  ============  ==========  ========
hardened partitions      4                                              164.866
registers                3,434   8.913        0.136         0.0024      9.051
clock buffers            1,036   4.327        3.197         0.0008      7.524
repair and port buffers  4,182   0.241        1.108         0.0009      1.350
logic                    11,020  0.055        0.113         0.0012      0.169
SRAM macros              3       0.023        0.002         0.0008      0.026
clock gates              2       0.004        0.000         0.0000      0.004
=======================  ======  ===========  ============  ==========  ========

The top's weight and mask SRAMs are enabled on 3.4% and 0.8% of the cycles (1,024 and 257
reads) and cost 0.03 mW.

==================  ============  ====================  =======  ========
unit                registers mW  logic and buffers mW  SRAM mW  total mW
==================  ============  ====================  =======  ========
clock tree          0.000         7.524                 0.000    7.524
u_weight_store      2.877         0.055                 0.025    2.957
u_xbar              1.274         0.680                 0.000    1.954
u_phase_out         1.628         0.041                 0.000    1.669
u_edge              0.487         0.569                 0.000    1.056
registers of top    0.844         0.024                 0.000    0.868
u_slope_in          0.760         0.000                 0.000    0.760
u_reg_core          0.485         0.001                 0.000    0.486
u_seq               0.413         0.015                 0.000    0.427
u_mask_store        0.187         0.000                 0.001    0.188
==================  ============  ====================  =======  ========

====================================  =====  =====  =================  ===============
register group                        flops  mW     clock edges/cycle  Q toggles/cycle
====================================  =====  =====  =================  ===============
u_phase_out.fifo                      272    1.410  1.000              0.000
u_weight_store.g_bank.u_sram.wr_data  128    0.667  1.000              0.000
u_weight_store.bank_rdata             128    0.642  1.000              0.011
u_xbar.xi_data0                       128    0.636  1.000              0.040
u_xbar.xi_data1                       128    0.619  1.000              0.036
u_weight_store.g_bank.odd_bus         128    0.588  1.000              0.004
u_weight_store.g_bank.even_bus        128    0.583  1.000              0.004
u_slope_in.word_data                  96     0.501  1.000              0.000
u_reg_core.staging                    32     0.168  1.000              0.000
core_rdata                            32     0.166  1.000              0.000
u_reg_core.frame_count                32     0.166  1.000              0.000
u_edge.g_lane.u_lane.stage_phi        384    0.189  0.036              0.014
====================================  =====  =====  =================  ===============

Of the top's 3,434 flops, 1,635 are clocked on more than half the cycles and toggle on fewer than
one cycle in 20, and they take 8.21 of its 9.05 mW of registers. The phase FIFO, the slope
input's words and the weight store's write registers don't change in the workload at all, and the
exchange and weight buses change on a few percent of the cycles. The edge lanes already run on
their gate (u_edge_gate, open on 3.6% of the cycles of the two iterations), and the MBIST gate is
closed. The top's 1,036 clock buffers include the trunks to the partitions.

Changes that the breakdown justifies
------------------------------------

=====================================================  ==============================  ===============
change                                                 cause                           expected saving
=====================================================  ==============================  ===============
clock gates on the register groups that hold, behind   3.02 mW of held flops and       2.5 to 3.5 mW a
the gate wrapper with the scan enable (p0_line,        their part of the tree          partition
edge_points, weight, load_data, filter and pending)
bank pin registers loaded only on the cycles whose     wr_data loads every cycle for   1 to 1.5 mW a
access follows, read data and exchange outputs held    writes on 47%, xo_data for      partition
by a gate                                              10.5%
clock gates on the top's held registers (phase FIFO,   8.21 mW of held flops           6 to 8 mW
slope words, weight store, exchange inputs, register
file)
smaller clock buffers: buf_2 leaves and buf_4 inner    636 and 1,036 buf_8             about 2.7 mW a
levels below buf_8 roots, at both levels                                               partition, 2 to
                                                                                       3 mW at the top
=====================================================  ==============================  ===============

The SRAMs' accesses are the schedule's own, so their 14.3 mW a partition stays. Operand isolation
of the datapath would act on at most the 7.3% of the cycles on which it is open without a
butterfly, most of which the filter pass (6.6% of an iteration) uses, and the repair buffers' power is mostly the long nets', so neither is taken
up in this release. Together the four changes should bring a partition from 41.2 mW to about
34 to 35 mW and the block from 183 mW to about 150 mW, against the bounds of 37.0 and 164.5 mW.
