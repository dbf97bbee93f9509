Partition outline at 53% and its reset tree
===========================================

Clock gating took cells out of the partition, and at the outline of 262
rows that releases 1.0 to 1.1 kept, its utilization fell to 50.22% against
the specification's 53%. This record gives the new outline, how it was
sized and judged, the top around it and the partition's reset net, which
the repairs had left as a deep string of small buffers.

Outline
-------

The rows are sized from the synthesized netlist as the specification's
section Partition floorplan derives: 490,160 um2 of cells with their scan
twins, 15% growth for the clock tree, repairs and taps (the growth that
release 1.1's layout showed), the two region buffers, and 53% of the core.
That needs 248.1 rows, so the core has 249 rows, 1740 x 941.22 um, and the
die is 1740 x 948.78 um (1,650,877 um2). The width, the drain pins at pixel
pitch on the north edge, the south ports and the region buffers in the
south corners are those of 1.1. The floorplan scripts find every object by
query, so they placed the same data flow on the shorter outline: drain
registers along the north edge, writers and clusterers between them and
the buffers' pin edges, the merge node and the port registers in the
channel at the south ports.

Before the choice we placed and globally routed 248 and 250 rows on 1.1's
scripts (``make grt-partition CORE_ROWS=...`` in trial builds):

.. list-table::
   :header-rows: 1

   * - rows
     - cell and macro area over the core at global route
     - setup at global route, slow
     - overflow at global route
   * - 248
     - 52.92%
     - +0.032 ns
     - 0
   * - 250
     - 52.30%
     - +0.056 ns
     - 0
   * - 262 (release 1.1)
     - 49.88%
     - +0.013 ns
     - 0

Both were routable with slack, so the sizing rule decided. From global route
to the final layout the utilization rose by 0.3 points in 1.1, and it rose
by 0.03 at 249 rows, since the hold repair now keeps to its margin (run
record "Hold buffers of the top").

.. list-table:: The partition at 249 rows (``make all THREADS=4`` at ``9cb26ef``)
   :header-rows: 1

   * - figure
     - 1.1 (262 rows)
     - 1.2 (249 rows)
   * - die
     - 1740 x 997.92 um
     - 1740 x 948.78 um
   * - utilization (``make utilization``)
     - 50.22%
     - 52.73%
   * - cells and area without fill (``make utilization``)
     - 26,503 cells, 564,177 um2
     - 25,547 cells, 562,277 um2
   * - flow, setup after the clock tree and at global route, slow
     - +0.104, +0.013 ns
     - +0.112, +0.139 ns
   * - flow, final setup and hold
     - +0.209 ns, +0.130 ns
     - +0.344 ns, +0.091 ns
   * - hold buffers (``make power-units``)
     - 2,015 (640 into gated registers)
     - 1,199 (16 into gated registers)
   * - power on the workload (sign-off ``power``)
     - 11.18 mW
     - 11.23 mW

``make utilization`` counts standard cells and macros over the core, fill
cells left out, as in 1.0 and 1.1. The check now holds the specification's
53% within half a point either way, and fails on a core a tenth smaller
(58.82%) and a tenth larger (48.13%).

The top
-------

The band keeps its 600 um (606.14 um in whole rows), because no wire of the
band changes. The partitions stand on it at y = 606.14 um as before and
stay 10 um below the north edge, which comes down to 1564.92 um (1614.06 um
before), so the top's die is 7040 x 1564.92 um. The
top's abstract views, placement of the four instances, budget views and the
standalone constraint files follow the new partition. ``make
standalone-sdc`` wrote the files again, ``make standalone-compare`` passes
at every corner and mode, and the partition alone meets them with least
setup +0.596 ns and least hold +0.083 ns (``make standalone-timing``).

Reset net
---------

The partition's local reset leaves the reset register through the reset
wrapper's gate and reaches 865 reset pins and 67 other pins. Left to the
repairs it was a lopsided tree of small buffers, 16 levels deep in 1.0.1
and 20 in 1.1, mostly ``sg13g2_buf_1``. It is now built after the
timing-driven placement: the loads are cut into groups of at most eight by
halving the longer side, each group gets a buffer at its centre, and the
buffers are grouped in turn. The tree has four levels, one
``sg13g2_buf_16`` beside the gate, two ``buf_8``, 15 ``buf_4`` and 117
``buf_2``, and is kept from the repairs.

.. list-table:: Reset net, ``make reset-net`` on each final layout (ns)
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
     - 1.2
   * - buffer levels to the farthest reset pin
     - 16
     - 20
     - 4
   * - recovery slack, slow and fast
     - 3.362, 6.244
     - 2.132, 5.773
     - 5.810, 7.189
   * - removal slack, slow and fast
     - 0.875, 0.319
     - 0.815, 0.276
     - 1.315, 0.513
   * - sign-off's recovery slack, slow and fast
     - 3.409, 6.258
     - 2.190, 5.791
     - 5.820, 7.192
   * - sign-off's removal slack, slow and fast
     - 0.866, 0.316
     - 0.814, 0.276
     - 1.312, 0.512

``make reset-net`` times the final layout at one corner a session with the
functional constraints and the corner's parasitics. Sign-off's figures are
the least recovery and removal slack in its timing reports
(``timing/func/*/sta.tsv``).

Weakness
--------

* The router's repair warns that coupling from switching neighbours could
  move one of the tree's nets by about 0.63 of the supply in the final
  layout (seven nets at placement). The tree is kept from the repairs, so
  they add no repeater. Double spacing on the tree's nets, tried in a
  trial build, did not change the warning. Releasing the nets to the
  repairs removed it but turned the tree into 12 uneven levels. Sign-off
  times no coupling. Repeaters on the upper levels are the next thing to
  try.
* The tree's cell sizes are set by level, not by load. The worst slew in
  the tree is well inside the limit (sign-off ``electrical`` passes).
