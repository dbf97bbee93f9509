Top static IR drop
==================

The top's share of the static IR drop limit is 1.5% per rail. Our own
analysis of the top (``analyze_power_grid`` with its sources on the straps,
slow corner at 1.08 V, the timer's activity) read far more than that. We
rebuilt ``rop_top`` in a scratch build at ``248d968`` with the routed
partition's views (1740 x 997.92 um) and the grid committed then, changed
only ``flow/top/pdn.tcl`` (committed as ``2a55967``) and ran the top again to
``6_final``. Each change
was judged first at placement with the flow's analysis.

Cause
-----

The drop map and the grid's failed-via report showed two separate faults.

* The north strip had no VDD strap on TopMetal2. Each TopMetal2 pair
  starts with VSS, and pdngen counts the offset from the core's corner,
  which has stood one row (3.78 um) above the die's south edge since the
  south-edge change. The pair meant for the strip therefore lay 3.78 um too
  high, and its VDD strap fell beyond the die's north edge and was dropped.
  With no VDD strap to join, the strip's Metal4 straps were left out for
  VDD, and the strip's VDD rail (Metal1, 7 mm long) was fed only by the
  TopMetal1 pairs in the three channels between the partitions. The drop
  rose from each channel and was worst at the die's ends, which are fed from
  one side only (14.5% at x = 7,028 um, 2.7% beside a channel). VSS kept
  its strap in the strip and read 0.2%.
* In the band, the TopMetal1 straps of one group (x = 4,630 to 5,200 um,
  over the fourth lane FIFO) stood exactly on Metal4 straps of the same
  net, since the group started at the pin channel's edge and that happened
  to fall on the Metal4 pitch. Where the two overlap, pdngen builds neither
  stack, so that column's rails had no feed of their own and drew their
  current sideways from the neighbouring groups. The same overlap cut the
  VSS strap of the first channel pair off the rails.

.. code-block:: text

   violation type: Obstructed - core - Metal1 -> TopMetal1
   	srcs: net:VDD
   	bbox = (4667.9200, 166.1000) - (4670.1200, 166.5400) on Layer -

   1053 Obstructed - core - Metal1 -> TopMetal1
    142 Obstructed - core - Metal4 -> TopMetal2

Fix
---

* The TopMetal2 offset now subtracts the core's south margin. The 3 um
  pairs stop below the strip, and the strip has a pair of 2 um straps of
  its own, VSS 7 to 5 um and VDD 3 to 1 um below the die's edge. A full
  pair does not fit there, because TopMetal1, which every stack up to
  TopMetal2 needs, keeps its spacing to the partitions' TopMetal1 and is
  left only the strip's upper 7 um.
* The Metal4 offset is chosen by the script as the one that stands
  farthest from the TopMetal1 pairs between partitions (33.0 um, at least
  6.3 um between centres), and each group of band TopMetal1 straps
  starts a quarter pitch after it. Every band TopMetal1 strap then lies
  18.9 um from the nearest Metal4 strap.

The failed-via report fell from 1,195 entries to 45, all on the VSS rail at
the die's north edge, which lies half outside the die and is fed by the
strip's Metal4 straps.

Results
-------

The flow's analysis uses estimated parasitics at placement and the extracted
SPEF at ``6_final``. The strip is the 10 um strip along the north edge, the
band is everything below it.

.. list-table:: Worst static drop, flow's analysis (% of 1.08 V)
   :header-rows: 1

   * - grid
     - stage
     - VDD band
     - VDD strip
     - VSS band
     - VSS strip
   * - committed
     - 3_3_place
     - 1.31
     - 14.10
     - 1.43
     - 0.17
   * - strip pair alone
     - 3_3_place
     - 1.31
     - 0.52
     - 1.43
     - 0.17
   * - straps apart alone
     - 3_3_place
     - 0.33
     - 14.03
     - 0.30
     - 0.07
   * - both (final)
     - 3_3_place
     - 0.33
     - 0.02
     - 0.29
     - 0.07
   * - committed
     - 6_final
     - 1.74
     - 14.51
     - 1.91
     - 0.17
   * - both (final)
     - 6_final
     - 0.56
     - 0.02
     - 0.29
     - 0.07

Sign-off's ir check feeds each net over its TopMetal2 pin shapes (42 for
VDD before the change, 44 after) at the typical corner (1.2 V) with the
workload's power (42.3 mW). It passed before the change too, because the
workload leaves the drain port buffers nearly idle (29 uW for all 1,728),
while the flow's analysis gave them the timer's default activity.

.. list-table:: Worst static drop, sign-off (% of 1.2 V)
   :header-rows: 1

   * - grid
     - VDD band
     - VDD strip
     - VSS band
     - VSS strip
   * - committed
     - 0.248
     - 0.101
     - 0.272
     - 0.003
   * - final
     - 0.118
     - 0.001
     - 0.115
     - 0.002

.. code-block:: text

   drop/VDD pass 0.11758 % (at most 1.5), 1.41 mV at _25513_ (2674.56, 362.46)
   drop/VSS pass 0.11475 % (at most 1.5), 1.38 mV at _27631_ (2702.4, 366.366)

The rest of the layout stayed as it was.

.. list-table::
   :header-rows: 1

   * - figure
     - committed grid
     - final grid
   * - global route overflow
     - 0
     - 0
   * - router violations (5_2_route, 6_final)
     - 0, 0
     - 0, 0
   * - antennas, open supply pins
     - 0, 0
     - 0, 0
   * - TopMetal1 to TopMetal2 vias on the partitions' pins, per net
     - 1,196
     - 1,196
   * - 6_final setup WNS slow (ns)
     - +0.251
     - +0.258
   * - 6_final hold WNS fast (ns)
     - +0.144
     - +0.142

Sign-off's grid check passes every item on both nets (fed, connected, no
supply pin off its net).

Unchecked
---------

Sign-off ran only the grid, power and ir groups. Those three report FAIL
because the pending list still holds rows for them from the time when the
top did not route, and a row under which nothing fails must be removed. DRC
and LVS were not run, so the strip's pair of 2 um TopMetal2 straps 1 um
from the die's edge is not yet checked by the decks. No GDS was written for
this layout, and flat timing was not run. The partition's power in sign-off
is what its Liberty view states, so the top's figures are estimates, and
the partition's own drop comes on top of them.
