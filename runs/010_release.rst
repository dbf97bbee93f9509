Release 1.0
===========

Release 1.0 is commit ``19f245b``. We cloned it into a new folder with an
empty build folder and ran ``make signoff THREADS=4`` and then
``make handoff THREADS=4``. The run rebuilt both levels from the RTL to GDS,
ran ``signoff run`` at each level and the project's own checks, and wrote the
hand-off set. It started at 18:38 and ended at 21:20, and both commands
exited with 0. Most of the time went into the top's DRC decks (7,933 s), one
of the kit's extra decks alone running for over two hours.

The layouts came out identical to those of ``c2383fa`` (the DEF files of
both levels compare equal), and so did the twelve standalone constraint
files.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults

At the top ``drc`` took the partition as a block that had passed at its own
level on the same GDS, and did not check density.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - figure
     - ``rop_partition``
     - ``rop_top``
   * - setup slack, slow corner
     - +0.507 ns
     - +0.233 ns
   * - hold slack, fast corner
     - +0.129 ns
     - +0.138 ns
   * - die area
     - 1,736,381 um2 (1740 x 997.92 um)
     - 11,362,982 um2 (7040 x 1614.06 um)
   * - logic cells at synthesis (sign-off's count, SRAM and clock gates included)
     - 22,660
     - 20,325
   * - power, sustained workload
     - 25.61 mW
     - 144.82 mW
   * - wire length
     - 1.464 m
     - 3.341 m

Sign-off's ``record`` check found every figure of both levels within 2% of
``runs/signoff.csv``, which was written from the layout of ``c2383fa``.

Own checks
----------

Every own check of ``make signoff`` passed and every bad case failed. Lines
from the run's log:

.. code-block:: text

    floorplan check: 40816 passed, 0 failed              (partition)
    floorplan check: 47233 passed, 0 failed              (top)
    XCHECK PASS 625 cycles checked, 3 data blocks, 4 hits (RTL, synthesized, routed)
    LATENCY PASS worst 9 cycles over 64 records, bound 12
    FLAT TIMING PASS slow func: ports setup 0.727 ns (u_part3 in), ports hold 0.910 ns (u_part2 in)
    FLAT TIMING PASS fast shift: ports setup 18.829 ns (u_part0 out), ports hold 0.321 ns (u_part3 in)
    PORT BUDGETS PASS slow shift: max margin 0.162 ns (u_part1/drain_ready[15]), min margin 0.197 ns
    PORT BUDGETS PASS fast func: max margin 0.525 ns (u_part3/drain_hit[104]), min margin 0.129 ns (u_part0/cfg_window[2])
    CLOCK TREE PASS slow: insertion 3.439 ns (limit 5.1), skew 0.500 ns (limit 0.6)
    CLOCK TREE PASS fast: insertion 1.556 ns (limit 5.1), skew 0.218 ns (limit 0.6)
    UTILIZATION PASS rop_partition 51.56% (limit 53%)
    SCAN PASS: 8 chains, 27789 bits compared with test mode, scan enable and both resets asserted
    STANDALONE SDC PASS (12 files, largest difference under 0.05 ps)

Release bars
------------

``signoff run --release`` applies the release bars, under which nothing may
be open. We ran it at each level on the build of ``c2383fa`` in the working
checkout, whose layouts are the release run's (equal DEF files), because a
second whole run of the top in the release folder would not have finished in
time. It gave:

.. code-block:: text

    SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults

At the top, ``drc`` took the partition as a black box that had passed at its
own level on the same GDS. Its notes say that the kit's extra rules were not
run, since the top is a release of over 10,000 cells, and that density was
not checked. The release run's own ``drc`` did run the extra rules.

Hand-off
--------

``make handoff`` wrote 46 files to ``build/handoff``: the partition's GDS,
LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, its
constraints in both budget versions with the twelve standalone files, the
top's assembled GDS, netlist and SPEF at three corners, and the flat timing
and port budget logs of both corners and modes.

Not checked
-----------

* ``signoff run --release`` did not run in the release folder itself, for
  the reason above.
* The GDS files of the release run differ in bytes from those of
  ``c2383fa``. We compared only the DEF files, which are equal.
