Hold buffers of the top
=======================

Release 1.1 (``46e5e51``) put 8,154 hold buffers into the top, against
5,175 in release 1.0.1, and 3,481 of them lay on paths into gated
registers. Two causes were put forward: the gated branches leave each
quarter ahead of its tap, so that launch and capture share less of the
tree and carry more OCV on the parts that they do not share, and the gated
banks lost the multiplexers that held their data. We traced the paths
before changing the tree. Neither explains the buffers. The paths into
gated registers meet hold in sign-off's view with room to spare, and the
buffers came from the flow's hold repair: on the placement estimate of the
clock trunk, padding past the margin at every stage, and scan links from
free into gated registers.

Runs
----

* 1.1 and 1.0.1: the release builds of ``46e5e51`` and ``f4ddc41``, each
  timed with its own constraints (``FLAT_CONSTRAINTS`` names the 1.0.1
  checkout's).
* ``make hold-paths`` (``checks/hold_paths.tcl``, new in this work) takes
  the earliest path into the ``D`` pin of each top register, flat over
  both levels with the routed parasitics, at the fast corner in func.
  It gives both clock paths in full, the last pin that they share, the
  clock reconvergence pessimism credited, the data path's delay and the
  hold buffers on it. ``checks/hold_paths_summary.py`` groups the registers
  and sets another layout's registers of the same name beside them.
* The flow's view before repair: an uncommitted copy of release 1.1's
  clock tree stage that stops ahead of its timing repair and runs the same
  report at the fast corner, on the placement estimate and again after a
  global route of the same database.
* 1.2: ``make all THREADS=4`` at ``9cb26ef`` with the changes below.

The paths into gated registers
------------------------------

Registers of the top whose earliest path holds hold buffers, release 1.1,
gated capture only (means over each group, ns, hold cells summed). The
last four columns give the registers of the same name in 1.0.1, where they
exist.

.. list-table::
   :header-rows: 1

   * - unit
     - launch
     - registers
     - hold cells
     - capture minus launch
     - CRPR
     - data delay without hold cells
     - slack
     - 1.0.1 registers
     - 1.0.1 data delay
     - 1.0.1 hold cells
     - 1.0.1 slack
   * - ``u_node_l1_0``
     - gated
     - 227
     - 271
     - 0.140
     - 0.110
     - 0.210
     - 0.280
     - 227
     - 0.254
     - 53
     - 0.306
   * - ``u_node_l1_0``
     - partition
     - 137
     - 355
     - 0.241
     - 0.069
     - 0.375
     - 0.580
     - 137
     - 0.223
     - 162
     - 0.318
   * - ``u_node_l1_1``
     - gated
     - 211
     - 252
     - 0.140
     - 0.107
     - 0.215
     - 0.285
     - 211
     - 0.250
     - 61
     - 0.302
   * - ``u_node_l1_1``
     - partition
     - 149
     - 333
     - 0.231
     - 0.069
     - 0.413
     - 0.595
     - 149
     - 0.227
     - 156
     - 0.331
   * - ``u_node_l2``
     - gated
     - 111
     - 218
     - 0.203
     - 0.049
     - 0.232
     - 0.250
     - 111
     - 0.224
     - 0
     - 0.269
   * - ``u_framer``
     - gated
     - 119
     - 132
     - 0.151
     - 0.092
     - 0.156
     - 0.199
     - 112
     - 0.227
     - 0
     - 0.271
   * - ``u_reg_block``
     - free
     - 268
     - 358
     - 0.233
     - 0.068
     - 0.163
     - 0.275
     - 3
     - 0.280
     - 6
     - 0.801
   * - ``u_reg_block``
     - gated
     - 128
     - 423
     - 0.271
     - 0.043
     - 0.260
     - 0.724
     - 66
     - 0.339
     - 5
     - 0.392
   * - ``u_reg_block``
     - AXI inputs
     - 32
     - 134
     -
     - 0.071
     -
     - 0.357
     - 32
     -
     - 0
     - 0.215

A sample of 25 paths, the first five gated registers with hold buffers of
each unit in name order (``make hold-paths`` on both layouts). The flow's
slack is the clock tree stage's view before repair, on the placement
estimate and after a global route.

.. list-table::
   :header-rows: 1

   * - register
     - launch and capture clock
     - paths part after
     - CRPR
     - data without hold cells
     - hold cells
     - slack
     - 1.0.1 capture minus launch, CRPR
     - 1.0.1 data, hold cells, slack
     - flow before repair, placement and global route
   * - ``u_node_l1_0.head_payload[113]``
     - 1.429, 1.550
     - ``clkbuf_leaf_1_clock_quarter1_gates_net``
     - 0.110
     - 0.200
     - 1
     - 0.280
     - 0.139, 0.139
     - 0.274, 0, 0.319
     - 0.241, 0.247
   * - ``u_node_l1_0.head_payload[120]``
     - 1.429, 1.550
     - ``clkbuf_leaf_1_clock_quarter1_gates_net``
     - 0.110
     - 0.202
     - 1
     - 0.280
     - 0.139, 0.139
     - 0.270, 0, 0.315
     - 0.240, 0.249
   * - ``u_node_l1_0.head_payload[125]``
     - 1.434, 1.575
     - ``clkbuf_leaf_1_clock_quarter1_gates_net``
     - 0.110
     - 0.189
     - 1
     - 0.254
     - 0.140, 0.140
     - 0.216, 0, 0.260
     - 0.123, 0.106
   * - ``u_node_l1_0.head_payload[126]``
     - 1.434, 1.572
     - ``clkbuf_leaf_1_clock_quarter1_gates_net``
     - 0.110
     - 0.202
     - 1
     - 0.262
     - 0.139, 0.130
     - 0.255, 0, 0.293
     - 0.188, 0.180
   * - ``u_node_l1_0.head_payload[127]``
     - 1.431, 1.572
     - ``clkbuf_leaf_1_clock_quarter1_gates_net``
     - 0.110
     - 0.190
     - 2
     - 0.283
     - 0.140, 0.140
     - 0.226, 2, 0.352
     - 0.173, 0.175
   * - ``u_node_l1_1.head_payload[0]``
     - 1.422, 1.551
     - ``clkbuf_leaf_4_clock_quarter2_gates_net``
     - 0.107
     - 0.195
     - 1
     - 0.261
     - 0.148, 0.148
     - 0.211, 0, 0.257
     - 0.215, 0.208
   * - ``u_node_l1_1.head_payload[100]``
     - 1.411, 1.557
     - ``clkbuf_leaf_4_clock_quarter2_gates_net``
     - 0.107
     - 0.197
     - 2
     - 0.284
     - 0.147, 0.147
     - 0.209, 0, 0.254
     - 0.089, 0.073
   * - ``u_node_l1_1.head_payload[101]``
     - 1.417, 1.549
     - ``clkbuf_leaf_4_clock_quarter2_gates_net``
     - 0.107
     - 0.239
     - 1
     - 0.306
     - 0.148, 0.147
     - 0.211, 0, 0.257
     - 0.109, 0.092
   * - ``u_node_l1_1.head_payload[102]``
     - 1.417, 1.565
     - ``clkbuf_leaf_4_clock_quarter2_gates_net``
     - 0.107
     - 0.214
     - 1
     - 0.264
     - 0.147, 0.147
     - 0.208, 0, 0.253
     - 0.090, 0.078
   * - ``u_node_l1_1.head_payload[103]``
     - 1.422, 1.566
     - ``clkbuf_leaf_4_clock_quarter2_gates_net``
     - 0.107
     - 0.196
     - 3
     - 0.322
     - 0.147, 0.147
     - 0.211, 0, 0.256
     - 0.107, 0.092
   * - ``u_node_l2.head_payload[129]``
     - 1.364, 1.548
     - ``clock_east_1``
     - 0.069
     - 0.269
     - 1
     - 0.240
     - 0.148, 0.148
     - 0.211, 0, 0.255
     - 0.215, 0.241
   * - ``u_node_l2.head_payload[166]``
     - 1.364, 1.560
     - ``clock_east_1``
     - 0.069
     - 0.270
     - 1
     - 0.225
     - 0.147, 0.147
     - 0.206, 0, 0.252
     - 0.203, 0.224
   * - ``u_node_l2.head_payload[176]``
     - 1.412, 1.561
     - ``clock_balance_clock_quarter2_gates_0``
     - 0.093
     - 0.193
     - 1
     - 0.225
     - 0.147, 0.147
     - 0.214, 0, 0.261
     - 0.190, 0.203
   * - ``u_node_l2.head_payload[239]``
     - 1.364, 1.548
     - ``clock_east_1``
     - 0.069
     - 0.260
     - 1
     - 0.228
     - 0.147, 0.147
     - 0.208, 0, 0.254
     - 0.203, 0.219
   * - ``u_node_l2.head_payload[6]``
     - 1.465, 1.589
     - ``clock_balance_clock_quarter2_gates_0``
     - 0.093
     - 0.194
     - 1
     - 0.251
     - 0.150, 0.112
     - 0.248, 0, 0.256
     - 0.009, 0.056
   * - ``u_framer.fill[1]``
     - 1.350, 1.566
     - ``clock_east_1``
     - 0.069
     - 0.250
     - 2
     - 0.260
     - 0.148, 0.125
     - 0.442, 0, 0.465
     - 0.158, 0.176
   * - ``u_framer.item_bits[110]``
     - 1.349, 1.592
     - ``clock_east_1``
     - 0.069
     - 0.341
     - 1
     - 0.259
     - 0.140, 0.140
     - 0.262, 0, 0.312
     - 0.214, 0.259
   * - ``u_framer.lane_block[108]``
     - 1.420, 1.575
     - ``clock_trunk_3``
     - 0.048
     - 0.255
     - 1
     - 0.243
     - not in 1.0.1
     -
     - 0.174, 0.221
   * - ``u_framer.lane_block[112]``
     - 1.420, 1.574
     - ``clock_trunk_3``
     - 0.048
     - 0.257
     - 1
     - 0.247
     - not in 1.0.1
     -
     - 0.164, 0.208
   * - ``u_framer.lane_block[116]``
     - 1.418, 1.589
     - ``clock_trunk_3``
     - 0.048
     - 0.237
     - 2
     - 0.266
     - not in 1.0.1
     -
     - 0.152, 0.200
   * - ``u_reg_block.g_config[0].u_pipeline.stage[0]``
     - 1.428, 1.619
     - ``clock_west_1``
     - 0.069
     - 0.147
     - 2
     - 0.237
     - not in 1.0.1
     -
     - 0.164, 0.130
   * - ``u_reg_block.g_config[0].u_pipeline.stage[10]``
     - 1.424, 1.621
     - ``clock_west_1``
     - 0.069
     - 0.136
     - 2
     - 0.223
     - not in 1.0.1
     -
     - 0.058, 0.069
   * - ``u_reg_block.g_config[0].u_pipeline.stage[11]``
     - 1.428, 1.622
     - ``clock_west_1``
     - 0.069
     - 0.153
     - 4
     - 0.253
     - not in 1.0.1
     -
     - 0.078, 0.095
   * - ``u_reg_block.g_config[0].u_pipeline.stage[12]``
     - 1.428, 1.621
     - ``clock_west_1``
     - 0.069
     - 0.132
     - 2
     - 0.221
     - not in 1.0.1
     -
     - 0.063, 0.080
   * - ``u_reg_block.g_config[0].u_pipeline.stage[13]``
     - 1.425, 1.619
     - ``clock_west_1``
     - 0.069
     - 0.137
     - 4
     - 0.236
     - not in 1.0.1
     -
     - 0.076, 0.093

What the trace shows:

* Less shared tree is real but small. Where the launch and capture
  registers hang on one gate's branch, the paths part at its leaf buffer
  and the credit is 0.107 to 0.110 ns (1.0.1: 0.130 to 0.148). Between
  banks of two quarters or of the AXI clock they part on the trunk
  (``clock_east_1``, ``clock_trunk_3``), and the credit falls to 0.048 to
  0.069 ns. That costs 0.03 to 0.10 ns of slack.
* The lost multiplexer shortens the data path of the head registers by
  about 0.07 ns in ``u_node_l1_0`` (0.27 to 0.20 ns) and not at all in
  ``u_node_l1_1``. The second merge level and the framer have longer paths
  than before.
* Capture leads launch by 0.12 to 0.24 ns, against 0.14 to 0.15 ns in
  1.0.1.
* With both effects, every sampled path meets hold without its buffers,
  by 0.09 to 0.30 ns, in sign-off's view. Most of them did in the flow's
  view before its repair too (the last column): only those under the
  flow's margin of 0.1 ns needed one buffer.

Where the buffers came from
---------------------------

The flow repairs hold to a margin of 0.1 ns at three stages. Per stage and
mode, each layout got these hold buffers (from the stage logs). The setup
repair that follows takes a few out again, and the last row counts the
hold and delay cells of the final layout (``make power-units``).

.. list-table::
   :header-rows: 1

   * - stage
     - 1.0.1
     - 1.1
     - 1.2
   * - placement
     - 7
     - 10
     - 4
   * - clock tree, func
     - 2,316
     - 2,239
     - 1
   * - clock tree, shift, then func again
     - 612 + 1,138
     - 1,805 + 130
     - 0
   * - global route, func
     - 1,132
     - 2,117
     - 1,074
   * - global route, shift, then func again
     - 179 + 127
     - 217 + 82
     - 201 + 15
   * - ECO on extracted parasitics, func
     - 1,512
     - 1,665
     - 1,216
   * - ECO, shift, then func again
     - 157 + 259
     - 1,559 + 159
     - 30 + 13
   * - in the final layout
     - 5,175
     - 8,154
     - 2,554

Three things drove the counts.

1. Repair on the placement estimate. The clock tree stage repaired hold on
   the placement estimate, which takes the trunk's long nets at about
   twice their routed delay. At the fast corner the estimate put the
   quarter 0 gates' branch at 2.083 ns, against 0.794 ns for the same
   point of quarter 2 in the routed layout, while the divider's tap and
   the AXI registers beside the port stayed early. Paths between the AXI
   registers and the registers behind the trunk then missed hold by up to
   1.4 ns in shift and 1.0 ns in func, and kept their buffers. On the same
   database, the shortfall to the 0.1 ns margin summed over all top
   registers was 139 ns (func), 154 ns (shift) and 32 ns (scan inputs in
   shift) on the placement estimate, and 79, 74 and 21 ns after a global
   route.
2. Padding past the margin. The router's hold repair pads every end that
   meets the margin narrowly, against coupling, unless told to keep to
   the margin. Sign-off times no coupling. In 1.1's ECO round it added
   1,665 buffers for 12 failing ends in func and 1,559 in shift, where no
   end failed. Gated banks have many narrowly met ends, so 1.1 paid more
   than 1.0.1 for it.
3. Scan links. The top's chains ran through each band by location, so
   links from a free into a gated register were frequent, and each needs
   the capture's lead in shift. 1,167 hold buffers fed scan inputs in 1.1,
   119 in 1.0.1.

Changes
-------

At ``efaec17`` (flow) and ``d8d2c00`` (the option for the router):

* Hold is repaired from the global route on, where the estimate is within
  a few tens of picoseconds of the routed layout, and no longer in the
  clock tree stage. The clock tree stage repairs setup only.
* Hold repair keeps to its margin at both levels
  (``HOLD_REPAIR_OPTIONS`` in the tools' make include).
* The trees behind each clock gate are built without the 160 um buffer
  spacing. With it they took up to nine levels of inverters for 22 to 127
  registers, and the gate's clock pin led its registers by 0.35 to 0.8 ns
  at the slow corner, which the gate's enable lost.
* The gated branches end on the free branches' mean arrival. The lag of
  0.15 ns, meant for the partitions' inputs, is gone.
* The global route's repair keeps a setup margin of 0.1 ns, as the ECO
  round does. Without it, the enables of ``u_node_l1_1``'s head gates,
  which start at ``u_part2/rec_ts`` and pass the merge node's compare,
  ended 0.008 ns short in the flow and left 0.050 ns of the port budget.
* The top's scan chains take each band from the latest clock group to the
  earliest: gated core registers, free core registers, gated AXI
  registers, then the free AXI registers and the divider.
* At ``9cb26ef``: the global route's repair left eight buffers and
  inverters that drove only the antenna diodes of nets that it had rebuilt.
  They are removed with those diodes after the repairs, at the global route
  and in the ECO round.

Results
-------

.. list-table:: The top before and after (1.1 release build, 1.2 at ``9cb26ef``)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - hold and delay cells in the top (``make power-units``)
     - 8,154 (0.420 mW)
     - 2,615 (0.132 mW)
   * - of them feeding gated registers only
     - 3,481
     - 507
   * - registers whose earliest path holds hold buffers, and the cells on those paths (``make hold-paths``)
     - 1,768 (3,480)
     - 494 (560)
   * - hold and delay cells in the partition (``make power-units``)
     - 2,015 (0.057 mW, 640 into gated registers)
     - 1,199 (0.040 mW, 16 into gated registers)
   * - skew across both levels, slow and fast (``make clock-tree``)
     - 0.462, 0.403 ns
     - 0.317, 0.310 ns
   * - least port budget margin, maximum and minimum (``make port-budgets``)
     - 0.009, 0.162 ns
     - 0.056, 0.137 ns
   * - flat timing, worst hold of the design at the fast corner, func and shift
     - 0.130, 0.087 ns
     - 0.094, 0.094 ns
   * - the top's own cells on the workload (sign-off ``power``)
     - 23.09 mW
     - 22.40 mW

.. list-table:: Hold and delay cells of the top by what they feed (``make power-units``)
   :header-rows: 1

   * - pins reached
     - 1.1
     - 1.2
   * - gated registers only
     - 3,481
     - 507
   * - output port buffers
     - 1,597
     - 291
   * - partition inputs
     - 1,334
     - 1,222
   * - free registers only
     - 1,009
     - 64
   * - SRAM pins
     - 661
     - 510
   * - several kinds, or clock gate enables
     - 72
     - 21

The groups of the table "Hold buffers by path" of ``make power-units``,
with the cause of what remains:

.. list-table::
   :header-rows: 1

   * - paths
     - 1.1 cells
     - 1.2 cells
     - 1.2 mW
     - cause of the remaining buffers
   * - drain and other inputs of the partitions
     - 1,892
     - 1,222
     - 0.013
     - the partitions' input budgets ask for up to 0.20 ns of minimum
       delay, and the top's flow times the partitions by their budget
       views, so the one constraint set holds in every instance
   * - framer, lane FIFOs and lane outputs
     - 1,619
     - 630
     - 0.100
     - the lane SRAMs' hold time at the fast corner, and the lane outputs'
       minimum output delay of 0 ns
   * - register block, register file and AXI
     - 2,159
     - 522
     - 0.014
     - the AXI inputs against ``axi_aclk``, and in shift the AXI registers
       and the divider, which take clk_core through the clock mux ahead of
       the core's registers
   * - partition outputs to the first merge level
     - 763
     - 172
     - 0.006
     - the partitions' output budgets allow a change 0.05 ns before the
       clock, into the merge level's head registers
   * - partition outputs to the drain port buffers
     - 140
     - 65
     - 0.000
     - ``drain_ready``'s minimum output delay at the top's ports
   * - merge levels, and between them and the framer
     - 1,580
     - 4
     - 0.000
     - single paths under the margin
   * - others
     - 1
     - 0
     -
     -

The partition's 1,199 hold and delay cells feed its port buffers (825, the
drain inputs' minimum budget), its output ports (156), the region buffers'
SRAM pins (148) and registers (70).

Still open
----------

* 1,222 of the top's hold and delay cells feed partition inputs. The
  top's flow times the partitions by their budget views, whose inputs ask
  for the port budgets' minimum delays, so these cells keep the one
  constraint set valid for every instance and are not removed.
* Flat timing's worst hold, 0.094 ns at the fast corner, lies under the
  flow's margin of 0.1 ns, since the flow times the partitions by their
  budget views and flat timing by their netlists.
* The report script follows the earliest path of each register only. A
  hold buffer on a register's second path is counted by what it feeds,
  not by path.
