Partition to GDS with its views
===============================

We took ``rop_partition`` from synthesis to GDS and wrote its three timing
views and its abstract, at commit ``4c56495`` (hold limit port
``rec_hold_ts``, packed encoder registers) with the partition flow of
``68f0d5c``. The build took 52 s on four threads::

   make BUILD=build/f4/e THREADS=4 gds-partition views-partition check-partition

Sign-off ran on a copy of the partition's configuration whose ``[files]``
name that build, with every check and ``--record`` (25 minutes on four
threads). It ended ``SIGNOFF OPEN``, with 27 checks passed and ``rtl`` open
on its pending entry.

South edge
----------

The rows began on the die's edge, so the lowest Metal1 rail lay half outside
the die, and at each TopMetal1 strap its via stack landed on the south pins.
Sign-off's routing check found seven shorts to VSS there, for example
``VSS to cnt_late[2] on Metal2 at 769.920 0.072 um``. The core now stops one
row (3.78 um) inside the south and north edges, with the region buffers flush
with its south edge. The block grew from 982.8 to 997.92 um in height.

Port buffers
------------

Nine ports met logic with no buffer (``drain_valid[8]`` and the eight scan
outputs). Placement now runs ``buffer_ports`` (473 inputs, 227 outputs) and
puts a buffer by hand on ``test_mode``, which it leaves out under case
analysis. Legalized beside the south pins, these buffers overflowed global
routing on 17 gcell edges above the channel centre. We insert them ahead of
the timing-driven placement, spread the pins five tracks apart over the whole
channel and give the partition a Metal2 share of 0.45 for global routing
(0.65 left 12 edges over, 0.5 one or two). The route then has no overflow.

Clock tree
----------

With a bound of 160 um between tree buffers the tree builder made 22 levels
and 2.6 to 2.7 ns of latency on this netlist. Without the bound it makes 7
levels and 1.0 to 1.3 ns, which also halves what the 5% derates take from
every path through the tree.

Results
-------

Flow figures (slow corner for setup, fast for hold, nominal extraction after
the route):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - notes
   * - 3_3_place
     - +0.777
     - before the tree
     - 26,775 cells, 49.3%
   * - 4_1_cts
     - +0.012
     - +0.101
     - 5,701 clock pins, latency 1.24 to 1.42 ns
   * - 5_1_grt
     - +0.078
     - +0.081
     - overflow 0
   * - 5_2_route
     - +0.074
     - +0.004
     - no router violation
   * - 5_3_eco
     - +0.074
     - +0.136
     - 1,483 nets rerouted
   * - 6_final
     - +0.074
     - +0.136
     - 30,077 cells, 52.4%, no antenna violation

The flow's worst setup path runs from ``scan_in[2]`` through two hold delay
cells into a scan flop's SCD pin. Sign-off times it in shift mode only, and
the worst functional path (``drain_valid[7]``) has +0.132 ns.

Sign-off against the earlier layout of the same flow (placement from an
older RTL, routed before these changes, checks ``slack``, ``clocks``,
``electrical``, ``routing``, ``antenna`` and ``placement``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - routing
     - FAIL, 7 shorts
     - PASS, 0 router violations
   * - electrical
     - FAIL, 9 ports unbuffered
     - PASS, 19 of 19
   * - setup slack (ns)
     - 0.027
     - 0.089
   * - hold slack (ns)
     - 0.119
     - 0.116
   * - clock latency (ns, slow)
     - 1.79
     - 1.30
   * - clock skew and port skew (ns)
     - 0.165 and 0.085
     - 0.091 and 0.042
   * - clock slew (ps, typical)
     - 56
     - 52
   * - die (um)
     - 1740 x 982.8
     - 1740 x 997.92

Views, each written in a session of its own from ``6_final`` with the routed
parasitics and without the ports' driving cell:

.. list-table::
   :header-rows: 1

   * - corner
     - clock insertion, late (ns)
     - clock insertion, early (ns)
     - clk_core load (fF)
   * - slow
     - 1.231
     - 1.036
     - 18.0
   * - typical
     - 0.785
     - 0.662
     - 19.1
   * - fast
     - 0.530
     - 0.451
     - 20.4

The insertion values are those of the views' first table entry. Sign-off's
other figures: die 1,736,380 um2, cells 600,741 um2, wire 1,475,720 um,
power 26.3 mW.

Open points
-----------

- ``rtl`` stays open: 1,407 of 5,687 registers' next states differ, all in
  the two encoders and the merge node. Since the encoder's registers were
  packed, every register finds its partner, so the pending entry's text no
  longer describes the symptom. The equivalence job proves the placed
  netlist equal to the RTL (``make equivalence-partition``, EQUIVALENT).
- The top has not been rebuilt on this abstract, whose height changed.
- Sign-off does not compare the views with the layout, and flat timing of
  the top with these views was not run.
