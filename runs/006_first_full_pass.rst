First full pass of both levels
==============================

We rebuilt both levels from a clean checkout with ``make signoff`` at
commit ``24af59d`` (six threads), which takes every level from RTL to GDS,
writes the partition's views and the hand-off folder, runs ``signoff`` at
each level and the project's own checks. Four changes came out of the runs
of this pass and were made before the figures below.

* Sign-off's RTL check of the partition paired the registers of the
  encoders and the merge node wrongly (983, later 1,407 of 5,687 registers'
  next states differing) while gate-level simulation and the equivalence job
  passed. The netlist named the bits of their unpacked two-entry arrays
  ``encode_half_code[0][13]`` where the RTL reader flattened them. Both
  modules now keep those registers in packed arrays (``e2d7d37``,
  ``ad5e1a2``), and the RTL check passes (6 of 6 items).
* With the packed merge node the partition's first global route overflowed
  26 times on two gcell edges just above the south pins beside the clock
  pin. A 12 um soft blockage over the channel's first rows cleared it
  (``248d968``).
* Sign-off's electrical check of the top found 198 ports meeting logic with
  no buffer (lane data, AXI outputs, ``axi_aclk``, scan ports). Placement
  now puts a buffer on each port that the north strip does not buffer. The
  first version moved each port to a new net, which the netlist then named
  after the port, and the structure check found 384 nets with fighting
  drivers, 70 undriven pins and loops through the AXI clock tree. The port
  now keeps its net (``e565ae3``).
* The port-register skew check took the ``clk_axi`` divider, which drives
  ``axi_aclk`` through the clock mux, as a port register 1.26 ns before the
  mean at the slow corner. It is clocked early on purpose, and is listed as
  clocked apart in the top's configuration (``2676efc``).

The partition was signed off at ``24af59d`` and again, on the same build
folder, at ``2676efc`` (SIGNOFF PASS both times, same figures). The top's
sign-off ran at ``2676efc`` with ``--record`` and was cut off in the DRC
decks. It ran again in full on the same layout at ``600a439``.

.. list-table:: Flow figures (slow corner for setup, fast for hold)
   :header-rows: 1

   * - figure
     - rop_partition
     - rop_top
   * - logic cells at synthesis
     - 21,332
     - 19,276 (partitions as black boxes)
   * - outline (um)
     - 1740 x 997.92
     - 7040 x 1614.06, band 606.14
   * - placement setup WNS, TNS (ns)
     - +0.591, 0
     - +0.560, 0
   * - global route overflow
     - 0
     - 0
   * - 6_final setup WNS, TNS (ns)
     - +0.074, 0
     - +0.527, 0
   * - 6_final hold WNS (ns)
     - +0.136
     - +0.141
   * - router violations
     - 0
     - 0
   * - cells at 6_final
     - 30,077
     - 34,090

.. list-table:: Partition sign-off at 24af59d and 2676efc
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS, 29 checks passed
   * - setup slack, hold slack (ns)
     - +0.156, +0.113
   * - clock latency, skew, port skew (ns)
     - 1.130, 0.116, 0.052
   * - utilization
     - 52.25%
   * - power (typical, workload)
     - 26.0 mW
   * - static IR drop
     - 0.058%
   * - DRC, LVS
     - 0 violations, clean

.. list-table:: Top sign-off at 2676efc and 600a439, same layout
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, coverage, mutants, gatesim
     - PASS
   * - placement, macros, grid, routing, antenna, power, parasitics, corners
     - PASS
   * - slack (42 items, both modes, three corners), clocks (13), electrical
       (19), sdc, constrained, exceptions, crossings
     - PASS
   * - ir
     - PASS, 0.13% on VDD and 0.11% on VSS
   * - lvs
     - PASS, 11 items, the partition taken as signed off
   * - equiv, rtl
     - OPEN on ``tool:`` rows: 8 of 3,032 macro inputs differ, the
       ``u_part0/scan_in`` pins that the top's scan stitching feeds from the
       top's segment, which ``[[inserted]]`` cannot name
   * - drc
     - PASS, 3 items, in a second run of the whole configuration on the
       same layout at ``600a439`` (``--record``), which took 5,849 s for the
       decks. The verdict was SIGNOFF OPEN: 28 checks passed, ``equiv`` and
       ``rtl`` open on their ``tool:`` rows. The deck's density check was
       not run (sign-off note). Both rows were closed later by the new scan
       order (run record "Top scan order and clock skew")

The top's own clocks check at first failed on the ``clk_axi`` divider as a
port register (1.264 ns from the mean at the slow corner). With the divider
listed as clocked apart it passes.

.. list-table:: Own checks on the routed layouts at 1c9d1a4 (same layouts as 2676efc)
   :header-rows: 1

   * - check
     - result
     - its failing case
   * - flat timing, slow corner, func
     - PASS: instance ports setup +0.680 ns (u_part3 inputs), hold +1.316 ns,
       whole design setup WNS +0.527 ns, hold WNS +0.343 ns
     - 1 ns bound into u_part0: -6.620 ns, FAIL
   * - flat timing, fast corner, func
     - PASS: ports setup +2.540 ns, hold +0.505 ns (u_part1 inputs), design
       hold WNS +0.140 ns
     - 
   * - flat timing, shift, slow and fast
     - PASS: ports setup +1.342 ns, hold +0.504 ns
     - 
   * - clock insertion and skew, both levels
     - PASS: insertion 2.789 ns slow (limit 5.1), skew 0.270 ns slow, 0.197
       ns fast (limit 0.6), ``clk_axi`` sinks included
     - clock root slowed by 1 ns: skew 1.141 ns, FAIL
   * - partition utilization
     - PASS: 52.25% (53%)
     - core a tenth lower: 58.06%, FAIL
   * - scan shift through every chain, routed netlists
     - PASS: 8 chains of 3,404 to 3,407 flops and 4 lockup latches, 27,789
       bits compared
     - one link cut: 1,771 bits wrong, FAIL
   * - four-state simulation after reset (RTL, synthesized, routed)
     - PASS: no control output unknown in 625 cycles
     - drain port without reset: 627 unknown values, FAIL
   * - latency
     - PASS: 9 cycles for every region (bound 12)
     - bound 4: FAIL
   * - floorplan and scan targets, both levels
     - PASS: partition 40,851 items, top 47,263 items
     - misplaced cases: 9 and 435 misses, FAIL
   * - equivalence of the placed partition with its RTL
     - EQUIVALENT (registers free, scan enable held at 0)
     - 

.. list-table:: Flat timing at each instance's ports, functional mode (ns)
   :header-rows: 1

   * - instance
     - setup slow, inputs
     - setup slow, outputs
     - hold fast, inputs
     - hold fast, outputs
   * - u_part0
     - +0.713
     - +1.018
     - +0.506
     - +0.675
   * - u_part1
     - +0.714
     - +0.959
     - +0.505
     - +0.676
   * - u_part2
     - +0.681
     - +0.913
     - +0.525
     - +0.699
   * - u_part3
     - +0.680
     - +1.038
     - +0.527
     - +0.675

Slack at every instance's ports was positive, and we first read that as the
first partition budgets holding in all four placed contexts. The port budget
check written afterwards found that they did not: the top took longer than
five groups' budgets, and the paths met only because the partition met those
budgets with room. The rebudget that followed is in run record "Partition
rebudget from flat timing".

The flat timing reads the top's final netlist with the four partition
netlists linked and each instance's SPEF read with its path, one corner per
session.
