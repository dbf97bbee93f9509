First synthesis and OPEN_CORES
==============================

We synthesized ``rop_partition`` at the slow corner (1.08 V, 125 C) with
every register kept and the technology LEF given, once for each size of the
clusterers' open-core table. Commit ``60b3c43`` with the default changed in a
scratch copy. Logic cells are all cells but buffers and ties, as sign-off
counts them.

.. list-table::
   :header-rows: 1

   * - OPEN_CORES
     - logic cells
     - registers
     - area (um2, macros included)
   * - 4
     - 20,687
     - 5,678
     - 732,579
   * - 6
     - 21,662
     - 6,094
     - 763,688
   * - 8
     - 22,420
     - 6,510
     - 791,362
   * - 12
     - 24,514
     - 7,348
     - 850,015

Every accepted size is over the 17,000-cell estimate. The two clusterers and
their 504 clock gates, the two writers (about 2,200 cells each) and the 16
drain ports (180 each) make up most of it. We set ``OPEN_CORES`` to 4, the
value nearest the estimate, in commit ``4a2fa08``. The sustained workload
draws about 0.3 clusters per BX and region, so a bin seldom holds more than
four cores. A bin that does gives two records for one core and loses no hit.

The partition's outline follows from this count at 53% utilization.
