Runs
====

Each record gives a deciding run: its cause, the change and the figures
before and after.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - subject
     - result
   * - 001_first_synthesis
     - partition
     - open-core table size against cell count
     - ``OPEN_CORES`` = 4
   * - 002_top_congestion
     - top
     - band, lane pins and grid against global-route overflow
     - overflow 16,985 to 0, detailed route 166 violations to 0
   * - 003_top_clock_and_route
     - top
     - clock tree, shift hold and route to GDS
     - 6_final setup +0.642 ns, hold +0.132 ns, clk_axi lead 1.24 ns
   * - 004_partition_to_gds
     - partition
     - south-edge shorts, port buffers, clock tree and views
     - sign-off OPEN (27 passed, rtl pending), setup +0.089 ns, hold +0.116 ns, no router or DRC violation
   * - 005_top_ir_drop
     - top
     - grid faults in the north strip and one band strap group against static IR drop
     - flow's analysis 14.5% to 0.56% (VDD), 1.9% to 0.29% (VSS), sign-off 0.12% (VDD) and 0.11% (VSS)
