Top clock tree and route to GDS
===============================

We took ``rop_top`` from its netlist of the time to a merged GDS with
``constraints/rop_top.sdc`` and the routed partition's views (insertion
1.27 ns slow and 0.55 ns fast in the views), at the slow corner for setup and
the fast corner for hold, 5% derates and 0.25 ns setup uncertainty. The
layout is that of the congestion record.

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
     - 1.559 to 1.576
   * - top registers by quarter (mean)
     - 5.24, 5.25, 4.98, 4.96, first tree, estimate
     - 2.890, 2.817, 2.945, 2.900
   * - lane FIFO SRAMs
     - 4.98 to 5.25, first tree, estimate
     - 2.803 to 2.950
   * - clk_axi registers
     - 4.12, extracted, before the divider correction
     - 2.692 to 2.696
   * - divider flop (clk_axi lead)
     - 2.817 (1.30), same run
     - 1.455 (1.24)

With the views' 1.27 ns the partitions' registers lie at about 2.83 to
2.85 ns, so the top's sinks (2.69 to 2.98) and the partitions' are within
0.3 ns, and the largest insertion is 2.98 ns. Flat timing across both
levels has not been run on this layout.

Stages
------

Figures from ``reports/<stage>.txt`` of the final run, recorded at
``498427b``. Extraction from ``5_2_route`` on.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - notes
   * - 3_3_place
     - +0.593
     - (before the tree)
     - 27,926 cells
   * - 4_1_cts
     - +0.144
     - +0.100
     - shift hold -2.16 to +0.10, clk_axi lead 1.34 ns (estimate)
   * - 5_1_grt
     - +0.562
     - +0.052
     - overflow 0, antennas 0
   * - 5_2_route
     - +0.563
     - +0.052
     - router violations 0
   * - 5_3_eco
     - +0.564
     - +0.132
     - 2,450 nets rerouted
   * - 6_final
     - +0.642
     - +0.132
     - 34,053 cells, antennas 0, supply pins without a net 0

The merged GDS holds the four partitions' full layout (``rop_partition``
with 361,886 instances, 97 MB). The floorplan check passes 46,670 items and
its bad case fails with 435. The shift constraints read +1.003 ns setup and
+0.132 ns hold on ``6_final``, and the electrical report is empty.

Placement first read -0.449 ns with these constraints: the scan enable's
path to ``u_part3`` ended in a ``sg13g2_buf_1`` and a ``sg13g2_buf_2``
driving 0.13 pF after 7 mm. A setup repair after the design repair at
placement took it to +0.593 ns. Our earlier views, written from a placed
partition, asked 2.7 ns of setup at the partition's ``scan_en`` pin, and
with them every layout missed by 2 to 3 ns on that path alone.

Unchecked
---------

Sign-off was not run on this layout, nor flat timing, DRC or LVS. The flow's
IR analysis is in the congestion record.
