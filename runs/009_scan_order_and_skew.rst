Top scan order and clock skew
=============================

The top's ``equiv`` and ``rtl`` checks were open on ``tool:`` rows. The RTL
wires ``scan_in`` to ``u_part0``, each instance to the next and ``u_part3``
to ``scan_out``, but the layout stitched the top's own flops between the
``scan_in`` ports and ``u_part0``. That rewired eight pins of the hardened
block, which the sign-off configuration cannot name. We moved the top's
segment behind the last partition and then looked at the clock skew across
both levels, which was 0.514 ns against the 0.6 ns limit.

Scan order
----------

Each chain now enters ``u_part0`` straight from its ``scan_in`` port, passes
the four partitions as in the RTL and leaves ``u_part3`` into the top's
flops, which end at the chain's ``scan_out`` port on the west edge. The
top's flops are cut into eight bands of equal count from south to north,
and each chain snakes through its band from the east end to the west end
(``flow/top/scan_stitch.tcl``). The floorplan check follows the new order:
no top flop ahead of a partition, the partitions in order, a top segment
that runs west and ends at its own port.

Two chain ends needed a rule of their own.

* The first stitch ended chain 4 on the ``clk_axi`` divider. Its output then
  ran to the ``scan_out`` port buffer, placement's timing repair put an
  inverter pair ahead of the clock mux, and the placement stage stopped on
  its flow rules::

      FAIL check_setup: Warning: There is 1 data pin beside a clock with no clock gating check. u_clock_mux.u_cell/A0

* With that fixed, sign-off's timing failed shift mode at the top::

      fail output_hold/shift/fast_1p32V_m40C: -0.063908 ns (at least 0), u_reg_block.u_axi_slave.read_address[3]$_DFFE_PP_/Q to scan_out[0]

  In shift the AXI registers take ``clk_core`` through the clock mux, ahead
  of every other flop (1.04 ns against about 1.4 ns at the fast corner), and
  the chains' west ends lie among them. The layout's own shift repair read
  this output at +0.143 ns and did not see it.

No chain now ends on a synchronizer's first stage, the divider, the clock
mux or an AXI register. On the layout of ``c2383fa`` sign-off's ``equiv``
and ``rtl`` passed (6 of 6 items each) and its ``slack`` 42 of 42 items
(setup +0.233 ns, hold +0.138 ns). Both ``tool:`` rows are gone from
``signoff/pending``. The scan shift simulation passes through all eight
chains (27,789 bits).

Skew
----

The skew check takes the latest register or SRAM clock pin of either level
against the earliest. The earliest are the partitions' SRAM clock pins, the
latest the top's registers in the two inner quarters, which hold the merge
nodes, the framer and the lane logic (about 1,700 and 2,100 flops against
480 and 170 in the outer quarters). Their trees are deeper, and at the tree
stage their mean arrival came out above the balance target while the outer
quarters were padded up to it.

.. list-table:: Quarter mean arrivals at the tree stage against their targets, slow corner, placement estimate (ns)
   :header-rows: 1

   * - layout
     - quarter 0
     - quarter 1
     - quarter 2
     - quarter 3
     - target
   * - ``0388a52``
     - 4.316
     - 4.644
     - 4.506
     - 4.381
     - 4.346 to 4.363
   * - new scan order, ``098657e``
     - 4.362
     - 4.425
     - 4.954
     - 4.321
     - 4.345 to 4.359

With the new scan order and nothing else changed, routed skew rose to
0.780 ns at the slow corner and failed (top registers 2.663 to 3.317 ns,
partitions 2.537 to 2.785 ns).

We tried to bring the inner quarters back at the top, by hanging their taps
on the first branch buffer of the H-tree, which stands right above them, and
padding every quarter to one target. The slow corner's skew at the tree
stage then fell (latest clock pin 4.961 to 4.391 ns), but the drain inputs
broke. They run from the ports straight into the partitions, and the top's
constraints count them from the top's mean register arrival. The inner
quarters hold most of the top's flops, so that mean moved earlier too, and
more so at the fast corner, where the padding buffers are relatively
faster than the trunk they replace. The top's reference led the partitions'
clock pins by 0.114 ns at the fast corner instead of 0.274 ns, and the
tree stage's hold repair put buffers on the drain nets in the north strip.

.. list-table:: Trials at the tree stage on the layout of ``098657e``, placement estimate
   :header-rows: 1

   * - trial
     - drain hold before repair (fast)
     - setup after repair (slow)
     - hold after repair (fast)
     - next stage
   * - none (``098657e``)
     - 
     - -0.143 ns, TNS -0.754
     - +0.093 ns
     - routed, skew 0.780 ns
   * - inner taps, quarters at the partitions' target
     - -0.175 ns
     - -1.127 ns, TNS -419.4
     - -0.116 ns
     - global route overflow on 74,707 gcell edges
   * - as above, quarters 0.1 ns behind
     - 
     - -1.209 ns, TNS -575.4
     - -0.058 ns
     - not run
   * - quarters moved behind in steps of 0.05 ns until drain hold met
     - -0.022 ns at 0.45 ns behind
     - -0.255 ns, TNS -325.4
     - -0.016 ns
     - not run
   * - quarters 0.25 ns behind
     - -0.099 ns
     - -1.238 ns, TNS -459.3
     - +0.002 ns
     - global route overflow on 1,761 gcell edges

Every trial traded the skew for the drain inputs' hold, which the
partition's minimum drain budget (-0.20 ns, kept from the rebudget) does
not allow. Padding the partitions' branches instead had failed the same way
(run record "Partition rebudget from flat timing"). We kept the tree as it
was.

The extraction fix of run record "Extraction against sign-off's" changed
the estimates that the tree stage balances with, and with them the
placement. On the layout of ``c2383fa`` the inner quarters landed 0.04 and
0.28 ns above their targets, and the routed skew is 0.500 ns at the slow
corner and 0.218 ns at the fast one. On the intermediate layout of
``a701f5b`` it was 0.415 ns. The skew therefore moves by about 0.1 ns with
the placement of the inner quarters, and its margin stays small.

Result
------

.. list-table:: Layout of ``c2383fa`` (``make all clock-tree flat-timing port-budgets``, four threads)
   :header-rows: 1

   * - figure
     - ``0388a52``
     - ``c2383fa``
   * - sign-off ``equiv``, ``rtl`` at the top
     - open on ``tool:`` rows
     - pass
   * - skew, slow and fast
     - 0.514 ns, 0.265 ns
     - 0.500 ns, 0.218 ns
   * - insertion, slow
     - 3.059 ns
     - 3.439 ns
   * - flat timing at the instances' ports, setup and hold
     - +0.528 ns, +0.316 ns
     - +0.727 ns, +0.321 ns
   * - least port budget margin, maximum and minimum
     - 0.227 ns, 0.150 ns
     - 0.162 ns, 0.129 ns

Not done: the skew was not brought to the 0.3 ns that the rest of the tree
would allow, for the reason above.
