Release 1.2
===========

Release 1.2 is commit ``c9fd8e1``. It holds the partition's outline of 249
rows at the specification's 53% utilization, the top re-placed under the
shorter partitions with its hold buffers removed at their causes, the
partition's reset tree and the register block and watermark testbenches
(run records "Hold buffers of the top" and "Partition outline at 53% and
its reset tree"). The design files are the same from ``9cb26ef`` to
``c9fd8e1``; the later commits changed documents and runs/signoff.csv only.
The RTL and the locked testbench are those of release 1.1.

The commit was cloned into a new folder with an empty build folder, and
from 01:40 ``make signoff THREADS=4`` and then ``make handoff THREADS=4``
ran in it.
Once ``make signoff`` had given the partition's verdict, ``signoff run
--release`` started at both levels in the same checkout, each with its own
``--out`` (``build/signoff/rop_partition.release`` and
``build/signoff/rop_top.release``), beside the top's sign-off.

The recorded figures in runs/signoff.csv were written before, by ``signoff
run --record`` on the layout of ``make all THREADS=4`` at ``9cb26ef``: the
partition with every check (at ``7134e4d``), the top with every check whose
figure is recorded (at ``865b7a8``). Sign-off refuses ``--record`` in a
release run, and the release run's ``record`` check compared its figures
with that file and passed at both levels. After the release runs,
``signoff run --record`` ran again in the release checkout at ``c9fd8e1``,
each with its own ``--out``: the partition with every check (SIGNOFF PASS,
30 checks passed, from 02:24 to 02:47) and the top with the checks whose
figures are recorded (7 passed, from 02:43 to 02:50). Both left
runs/signoff.csv unchanged.

.. list-table:: Times of the release run (UTC, 25 December)
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - ``make signoff``
     - 01:40
     - 04:00
     - 0
   * - ``signoff run --release``, ``rop_partition``
     - 02:06
     - 02:20
     - 0
   * - ``signoff run --release``, ``rop_top``
     - 02:06
     - 02:29
     - 0
   * - ``make handoff``
     - 04:00
     - 04:00
     - 0

The layout of the release is that of the build on which the figures were
recorded. The DEF files of both levels are equal (SHA-256 ``24d9edb4...``
for the partition, ``eb2db6c1...`` for the top). The GDS files differ in
their bytes, and KLayout's ``strmcmp`` found their layouts equal at both
levels. The same command reports the cells that differ between this
partition's GDS and that of an earlier layout, and exits with 1.

Verdicts
--------

.. code-block:: text

    make signoff:     SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    make signoff:     SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults
    --release:        SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    --release:        SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1 against 1.2
-----------------------

Each figure of 1.2 comes from this release run. Those of 1.1 come from the
release run of 1.1 (run record "Release 1.1"), and its cells by class from
``make power-units`` on the same layout (run record "Hold buffers of the
top").

.. list-table:: Release 1.1 (``46e5e51``) against release 1.2 (``c9fd8e1``)
   :header-rows: 1

   * - figure
     - source
     - 1.1
     - 1.2
   * - partition outline, die
     - sign-off ``size``
     - 262 rows, 1740 x 997.92 um (1,736,381 um2)
     - 249 rows, 1740 x 948.78 um (1,650,877 um2)
   * - partition utilization
     - ``make utilization``
     - 50.22%
     - 52.73% (check 52.5 to 53.5%)
   * - top die (band 606.14 um)
     - sign-off ``size``
     - 7040 x 1614.06 um
     - 7040 x 1564.92 um
   * - partition cells by class, fill and taps left out
     - ``make power-units``
     - clock 1,743, registers 5,697, logic 11,731, repair 4,157, hold and
       delay 2,015, port buffers 602, antenna 44, tie 514, SRAM 2
     - clock 1,836, registers 5,697, logic 11,699 (the reset tree's 135
       buffers included), repair 3,915, hold and delay 1,199, port buffers
       610, antenna 77, tie 514, SRAM 2
   * - top cells by class, fill and taps left out
     - ``make power-units``
     - clock 1,327, registers 4,484, logic 10,626, repair 5,161, hold and
       delay 8,154, port buffers 2,109, antenna 3,117, tie 825, SRAM 4,
       partitions 4
     - clock 1,195, registers 4,484, logic 10,661, repair 5,368, hold and
       delay 2,615, port buffers 2,111, antenna 3,165, tie 825, SRAM 4,
       partitions 4
   * - hold and delay cells, goal for the top
     - ``make power-units``
     - 8,154 top, 2,015 partition
     - 2,615 top (goal at most 5,175), 1,199 partition
   * - power on the workload, func, typical
     - sign-off ``power``
     - 11.18 mW partition, 67.81 mW top with its partitions
     - 11.23 mW partition, 67.34 mW top with its partitions
   * - setup slack, worst mode and corner
     - sign-off ``slack``
     - +0.518 ns partition, +0.558 ns top (estimate)
     - +0.627 ns partition, +0.169 ns top (estimate)
   * - hold slack, worst mode and corner
     - sign-off ``slack``
     - +0.133 ns partition, +0.123 ns top (estimate)
     - +0.093 ns partition, +0.092 ns top (estimate)
   * - flat timing at every instance's ports
     - ``make flat-timing``
     - setup +0.646 ns, hold +0.341 ns
     - setup +0.956 ns, hold +0.270 ns
   * - clock insertion, slow
     - ``make clock-tree``
     - 3.395 ns
     - 3.252 ns
   * - skew across both levels, slow and fast
     - ``make clock-tree``
     - 0.462 ns, 0.403 ns
     - 0.317 ns, 0.310 ns
   * - least port budget margin, maximum and minimum
     - ``make port-budgets``
     - 0.009 ns (``u_part2/drain_ready[15]``, slow, shift), 0.162 ns
     - 0.056 ns (``u_part2/rec_ts[1]``, slow, both modes), 0.137 ns (``u_part2/rec_hold_ts[6]``, fast)
   * - static IR drop, worst rail
     - sign-off ``ir``
     - 0.044% partition, 0.125% top (estimate)
     - 0.041% partition, 0.111% top (estimate)

The top's slack and IR drop are estimates, because sign-off takes the
instances by the partition's timing views and as loads at its abstract's
pins. The flat timing on netlists and parasitics stands beside them.

DRC decks of the top
--------------------

The top's ``drc`` in ``make signoff`` took 6,560 s with the kit's extra
rules, against 7,973 s on the build of ``9cb26ef`` and 8,091 s in release
1.1. The decks ran side by side. Until 02:29 the ``--release`` runs of both
levels shared the machine with them, and from 02:24 to 02:50 the two
``--record`` runs. Times are
from each deck's command file to its marker database.

.. list-table:: Deck times of the top's ``drc`` in ``make signoff``
   :header-rows: 1

   * - deck
     - start
     - time
   * - extra0
     - 02:11
     - 5,536 s (92 min)
   * - extra1
     - 02:11
     - 525 s
   * - extra2
     - 02:11
     - 502 s
   * - extra3
     - 02:20
     - 455 s
   * - extra4
     - 02:11
     - 6,242 s (104 min)
   * - extra5
     - 02:20
     - 301 s
   * - wells
     - 02:25
     - 242 s
   * - front
     - 02:27
     - 259 s
   * - back
     - 02:29
     - 438 s

The ``--release`` run of the top ran the wells, front and back decks alone
(540, 260 and 295 s), since sign-off leaves the extra rules out of a
release of over 10,000 cells. Its ``drc`` check took 854 s. No other top
DRC ran on the machine during the release run.

Own checks
----------

Every own check of ``make signoff`` passed and every bad case failed.
Lines from the run's log:

.. code-block:: text

    POWER UNITS PASS rop_partition, rop_top
    floorplan check: 36872 passed, 0 failed              (partition)
    floorplan check: 42532 passed, 0 failed              (top)
    XCHECK PASS 625 cycles checked, 3 data blocks, 4 hits (RTL, synthesized, routed)
    LATENCY PASS worst 9 cycles over 64 records, bound 12
    MERGE NODE PASS 5 cases, 15 records, and the random run of 6003 records, seed 1
    REGISTERS PASS 88 count reads, every OVF and LATE register in 4 patterns and LATE[5] counting
    WATERMARK PASS 18 records of 18 hits, the hit at watermark 231 dropped with the count 14 BX ahead
    FLAT TIMING PASS slow func: ports setup 0.956 ns (u_part0 in), ports hold 0.760 ns (u_part3 in)
    FLAT TIMING PASS fast shift: ports setup 18.829 ns (u_part0 out), ports hold 0.270 ns (u_part1 in)
    PORT BUDGETS PASS slow func: max margin 0.056 ns (u_part2/rec_ts[1]), min margin 0.175 ns (u_part3/drain_hit[228])
    PORT BUDGETS PASS fast func: max margin 0.568 ns (u_part0/drain_hit[185]), min margin 0.137 ns (u_part2/rec_hold_ts[6])
    CLOCK TREE PASS slow: insertion 3.252 ns (limit 5.1), skew 0.317 ns (limit 0.6)
    CLOCK TREE PASS fast: insertion 1.552 ns (limit 5.1), skew 0.310 ns (limit 0.6)
    UTILIZATION PASS rop_partition 52.73% (limit 52.5 to 53.5%)
    SCAN PASS: 8 chains, 27800 bits compared with test mode, scan enable and both resets asserted
    STANDALONE SDC PASS slow func: 703 ports, 2812 figures compared, 0 looser, stricter by up to 134.70 ps against credits up to 134.65 ps
    STANDALONE TIMING PASS slow func: 23 port groups, least setup 0.596 ns, least hold 0.392 ns
    STANDALONE TIMING PASS fast func: 23 port groups, least setup 0.941 ns, least hold 0.083 ns

The lines are shortened where they go on with further figures, and the
two power unit lines are joined. The verdict lines of the flat timing, port
budget, clock tree and standalone checks equal those of the build of
``9cb26ef`` at every corner and mode, and the power by unit CSV files equal
that build's.

``make standalone-timing-first-budgets`` reached a verdict in each of its
six sessions, and each failed on hold, at 9 ports at the slow corner
(-0.111 ns), 205 at typical (-0.207 ns) and 691 at fast (-0.317 ns), as on
the build of ``9cb26ef``. The layout was closed to the current budgets
only, and those files are not in the hand-off.

The least port budget margin, 0.056 ns on a maximum, keeps the 0.05 ns
that this release asks for, with 0.006 ns to spare. The README lists it as
open.

Hand-off
--------

``make handoff`` found every file already built by ``make signoff`` and
ended at once. ``build/handoff`` holds 43 files, with the same names as in
release 1.1: the 25 of ``make handoff`` (19 views, netlists, parasitics,
layouts and constraint files and the 6 current standalone files), and the
12 flat timing and port budget logs and 6 standalone slack reports that
``make signoff`` adds.

Not checked
-----------

* No sign-off run checked density. It is left to the chip's fill.
* The strict antenna deck of the open items was not run in the release
  run. Its result of no fault stands on the build of ``9cb26ef``, whose
  GDS layouts equal those of the release.
* CI ran on ``252004b``, the commit of these results, in a clean clone with
  an empty ``HOME`` and passed 20 of 20 steps in 804 s. CI runs sign-off's
  lock, design, bench, coverage and mutant checks at both levels and the
  partition up to placement, not the whole layout or sign-off.
