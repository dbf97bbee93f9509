Top band congestion
===================

The first top layout stopped at global routing with 16,985 overflowed gcell
edges, all horizontal, over the band between the lane FIFOs and the
partitions. We judged each change by a global route of the placed design
(about 10 seconds) and then of the clock tree stage, in a scratch build with
the netlist of ``rop_top`` of the time. The first layout is that of
``d27a1cb``, and the final figures were recorded at ``498427b``. The
partition views were first our own from a placed partition and then the
routed partition's views (1740 x 994.14 um).

Cause
-----

The band is a strip of 7040 x 350 um, so nearly every wire runs along it,
and the abstracts block all signal layers over the partitions. Metal3 and
Metal5 were 50% and 38% used over the whole band, with vertical layers at
11%. Three local causes came on top of that:

* The lane wires of both FIFOs of a pair went down the 40 um gap between
  them to reach the pins in front of the FIFOs (147 edges, vertical).
* Each TopMetal1 strap reaches the Metal1 rails through a via stack on every
  row, which takes Metal3 and Metal5 tracks along its whole length. Where a
  strap stood under a partition's pin channel, several hundred wires turning
  from the pins met it (capacity 19 to 20 against about 24 elsewhere).
* The clk_axi fence packed the AXI registers against its east edge, and the
  overflow followed that edge when the fence moved.

Giving each lane FIFO load its own tie cell (824 cells) made no difference,
since a tie net takes one track, and neither did a lower placement density
(0.30 gave 23,195 edges, with longer wires). Partial blockages with a density
limit were ignored by the placer.

Fix
---

``flow/top/settings.tcl``, ``floorplan.tcl``, ``pdn.tcl``, ``place.tcl`` and
``route.tcl``:

* Band of 600 um (architecture estimate 350), placement density 0.45.
* Lane pins in front of each FIFO at its end away from its pair neighbour,
  a centre gap of 160 um, and the FIFOs 30 um above the south edge over a
  channel without rows, so each lane's wires leave round one end.
* TopMetal1 straps of the band at 75.6 um in groups between the partitions'
  pin channels (none within 60 um of a channel's pins), Metal4 straps at
  75.6 um over the whole band, and no Metal5 straps in the band. Metal5 runs
  along the rails and never met them, so those straps fed nothing but took
  tracks. A Metal4 stack to the rails takes no Metal5 track, so the Metal4
  straps may cross the channels, and they also reach the north strip's rails
  above the partitions.
* A soft blockage 60 um deep under each partition's pin channel.
* The clk_axi divider and clock mux fixed at x = 600 um instead of a fence.
* The repairs after global routing are routed incrementally. A full second
  route spread the new buffers over gcells that the first had just filled.

.. list-table::
   :header-rows: 1

   * - step
     - overflow, placed design
     - overflow, after the clock tree
   * - first floorplan, band 350 um
     - 13,734
     - 16,985
   * - band 500 um
     - 3
     - 147
   * - lane wires round the outer FIFO ends
     - 7
     - 72, cells in the rows under the FIFOs
   * - no rows under the FIFOs
     - 2
     - 3
   * - band 540 um, divider and mux fixed, trunk 100 um below the pins
     - 3
     - 10
   * - no Metal5 straps, density 0.45
     - 4
     - 6
   * - band 600 um
     - 3
     - 2
   * - TopMetal1 straps at twice the pitch
     - 3
     - 7, all on strap columns
   * - TopMetal1 straps clear of the pin channels
     - 0
     - 0, then 1 after repair
   * - soft blockage, incremental repair route
     - 1
     - 0, and 0 after repair
   * - routed partition's views, FIFOs over the south channel
     - 0
     - 0, and 0 after repair
   * - straps at 75.6 um in groups between the channels
     - 0
     - 0, and 0 after repair
   * - Metal4 straps over the whole band (final)
     - 0
     - 0, and 0 after repair

Detailed routing of that layout left 166 violations: Metal1 rails that ran
up to the FIFOs' sides broke spacing to the SRAMs' own shapes, and a rail's
via stack at the die's south edge stood beside a lane pin. The core now stops
one row inside the south edge and the rows stop a halo (10 um) short of the
FIFOs. The route then ended with no violation.

Open
----

The flow's own IR analysis (sources on the straps, the timer's powers at the
slow corner) read a worst drop of 14.5% on VDD in the north strip's east end,
where the drain buffers' rails were fed only by the TopMetal1 pairs between
partitions. The grid before these changes read 14.1% there. With the Metal4
straps the final layout reads 1.8% in the band on both nets, and 7.3% on VDD
in the north strip, which sags from the middle towards both ends of the die.
Both are over the top's 1.5%. Sign-off's ir check, with the real sources,
has not been run.

The level-1 merge nodes are placed freely, at about x = 2,470 and 4,630 um,
not under the partition boundaries as the plan's floorplan then had them.
