Top clock tree and route to GDS
===============================

We took ``rop_top`` from the HEAD netlist to a merged GDS with the routed
partition's views (insertion 1.27 ns slow and 0.55 ns fast in the views), at
the slow corner for setup and the fast corner for hold, 5% derates and
0.25 ns setup uncertainty. The layout is that of the congestion record.

Clock tree
----------

The first tree hung the clk_axi divider's tap on the centre of the trunk and
placed it 1,750 um away beside the west branch. That wire loaded the west
half of the H-tree, and the partition pins of the west half were clocked
0.35 ns after the east half. The tap now stands beside the divider, on the
port buffer's net ahead of the split, and the four partition pins were
within 6 ps at the tree stage.

The placement estimate took the trunk's long nets at about twice their
routed delay (partition pins at 3.20 ns against 1.55 extracted). The
quarters share that error with their partitions, but the divider's tap does
not, so the clk_axi registers ended 1.3 ns after the core registers. The tree
stage now routes the design once, measures the error on the trunk (1.63 ns)
and at the divider (0.37 ns), and moves the divider's target by the
difference.

In shift the AXI registers take clk_core through the clock mux's core input,
ahead of the divided clock. A hold pass under ``constraints/rop_top_shift.sdc``
follows each repair step (``flow/top/modes.tcl``). Without it the AXI outputs
missed shift hold by 0.26 ns after routing.

.. list-table:: Clock arrival at the slow corner (ns)
   :header-rows: 1

   * - sinks
     - before
     - final, extracted
   * - partition clock pins
     - 3.15 east and 3.49 west, first tree, estimate
     - 1.539 to 1.571
   * - top registers by quarter (mean)
     - 5.24, 5.25, 4.98, 4.96, first tree, estimate
     - 2.847, 2.989, 2.914, 2.856
   * - lane FIFO SRAMs
     - 4.98 to 5.25, first tree, estimate
     - 2.913 to 2.984
   * - clk_axi registers
     - 4.12, extracted, before the divider correction
     - 2.819 to 2.823
   * - divider flop (clk_axi lead)
     - 2.817 (1.30), same run
     - 1.553 (1.27)

With the views' 1.27 ns the partitions' registers lie at about 2.81 to
2.84 ns, so the top's sinks (2.82 to 3.05) and the partitions' are within
0.3 ns, and the largest insertion is 3.05 ns. Flat
timing across both levels has not been run on this layout.

Stages
------

Figures from ``reports/<stage>.txt`` of the final run. Extraction from
``5_2_route`` on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - notes
   * - 3_3_place
     - +0.325
     - (before the tree)
     - 28,042 cells, clk_axi lead 1.34 ns
   * - 4_1_cts
     - +0.278
     - +0.101
     - shift hold -2.05 to +0.10
   * - 5_1_grt
     - +0.489
     - +0.097
     - overflow 0, antennas 0
   * - 5_2_route
     - +0.506
     - +0.037
     - router violations 0
   * - 5_3_eco
     - +0.510
     - +0.144
     - 2,221 nets rerouted
   * - 6_final
     - +0.457
     - +0.144
     - 33,177 cells, antennas 0, supply pins without a net 0

The merged GDS holds the four partitions' full layout (``rop_partition``
with 361,886 instances, 90 MB). The floorplan check passes 46,786 items and
its bad case fails as it must. The shift constraints read +0.973 ns setup and
+0.144 ns hold on ``6_final``.

Constraints
-----------

These figures are with a scratch copy of the flow constraints that times the
scan enable and the chain links into the partitions over four cycles, since
they switch only in shift (40 ns). ``constraints/rop_top.sdc`` times them as
single-cycle paths, and the partitions' own setup at their ``scan_en`` pin is
2.7 ns, so they cannot meet it across 7 mm. With that file the same
``6_final`` reads -2.022 ns. All 79 failing ends are scan pins (52 scan
enables of top flops, 24 partition scan inputs, 3 partition scan enables),
and no functional end fails. A false path in place of the multicycle let the
repairs string the scan enable into a 13 ns chain.

Unchecked
---------

Sign-off was not run on this layout, nor flat timing, DRC or LVS. The flow's
IR analysis is in the congestion record.
