Release 1.1
===========

Release 1.1 is commit ``46e5e51``. It gates the clocks of the register
banks that hold their value in most cycles at both levels, drives the lane
SRAMs' read enable only for reads and builds the top's gated clock branches
apart (run record "Clock gating"). The ports, the outline and the top's die
are those of release 1.0.1. We cloned the commit into a new folder with an
empty build folder and, from 15:43, ran ``make signoff THREADS=4`` and then
``make handoff THREADS=4``. Once ``make signoff`` had given the
partition's verdict, ``signoff run --release`` started at both levels in
the same checkout, each with its own ``--out``
(``build/signoff/rop_partition.release`` and
``build/signoff/rop_top.release``), beside the top's sign-off.

The recorded figures in runs/signoff.csv were written before, at
``7a1cc2c``, by ``signoff run --record`` on the layout of ``make all
THREADS=4`` at ``1cace8b``: the partition with every check, the top with
every check whose figure is recorded. The design files are the same from
``c708cc8`` to ``46e5e51``. Sign-off refuses ``--record`` in a release run,
and the release run's ``record`` check compared its figures with that file
and passed at both levels. After the release run, ``signoff run --record``
ran again in the release checkout at ``46e5e51``, the partition with every
check (SIGNOFF PASS, 30 checks passed) and the top with every check whose
figure is recorded. It wrote runs/signoff.csv unchanged.

.. list-table:: Times of the release run (UTC, 24 December)
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - ``make signoff``
     - 15:43
     - 18:31
     - 0
   * - ``signoff run --release``, ``rop_partition``
     - 16:11
     - 16:29
     - 0
   * - ``signoff run --release``, ``rop_top``
     - 16:11
     - 16:38
     - 0
   * - ``make handoff``
     - 18:31
     - 18:31
     - 0

The DEF files of both levels are equal to those of the build on which the
figures were recorded (SHA-256 ``4a882488...`` for the partition,
``b4f031af...`` for the top), so the layout of the release is the gated
layout of the run record "Clock gating".

Verdicts
--------

.. code-block:: text

    make signoff:     SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    make signoff:     SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults
    --release:        SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    --release:        SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - figure
     - ``rop_partition``
     - ``rop_top``
     - release 1.0.1
   * - power on the workload, func, typical
     - 11.18 mW
     - 67.81 mW, four partitions included
     - 25.61 and 144.82 mW
   * - goal on ``power_mw``
     - at most 20.5 mW, pass
     - at most 115.9 mW, pass
     -
   * - setup slack, worst mode and corner
     - +0.518 ns
     - +0.558 ns, estimate
     - +0.507 and +0.233 ns
   * - hold slack, worst mode and corner
     - +0.133 ns
     - +0.123 ns, estimate
     - +0.129 and +0.138 ns
   * - static IR drop, worst rail
     - 0.044%
     - 0.125%, estimate
     - 0.054% and 0.127%
   * - mutants, all and control
     - 100% and 90%
     - 93.3% and 100%
     - 100% and 95%, 93.3% and 100%
   * - lines and branches covered
     - 99.57% and 99.33%
     - 99.53% and 99.35%
     - 99.15% and 98.82%, 99.28% and 99.10%
   * - synthesized cells
     - 18,713
     - 15,771
     - 22,660 and 20,325
   * - utilization
     - 50.22%
     - 70.38%, not capped
     - 51.56% and 70.33%

The top's slack and IR drop are estimates, because sign-off takes the
instances by the partition's timing views and as loads at its abstract's
pins. Each surviving mutant is named in the README's open items; two of
them are new in this release and stand in signoff/pending.

DRC decks of the top
--------------------

The top's ``drc`` in ``make signoff`` took 8,091 s against 8,801 s in
release 1.0.1, with the kit's extra rules. The decks ran side by side, and
the ``--release`` run of the top shared the machine with them for their
first 19 minutes.
Times are from each deck's command file to its marker database.

.. list-table:: Deck times of the top's ``drc`` in ``make signoff``
   :header-rows: 1

   * - deck
     - start
     - time
   * - extra0
     - 16:19
     - 6,212 s (104 min)
   * - extra1
     - 16:19
     - 600 s
   * - extra2
     - 16:19
     - 579 s
   * - extra3
     - 16:28
     - 461 s
   * - extra4
     - 16:19
     - 7,636 s (127 min)
   * - extra5
     - 16:29
     - 306 s
   * - wells
     - 16:34
     - 221 s
   * - front
     - 16:36
     - 363 s
   * - back
     - 16:38
     - 519 s

The ``--release`` run ran the wells, front and back decks alone. With
``patience = 3`` the time-out is 540 minutes, 4.2 times the longest deck.

A second ``drc`` of the top on the same layout, run apart with ``--only
drc`` in the build on which the figures were recorded, had started at 14:58.
Beside the release run the machine ran out of memory, and the kernel stopped
two of its decks (extra0 at 10.8 GB and extra3 at 9.5 GB). That run failed
for it and gives no result. The release run's decks were not stopped. Two
top DRC runs with the extra rules need more than the 47 GB of this machine
side by side.

Own checks
----------

Every own check of ``make signoff`` passed and every bad case failed. Lines
from the run's log:

.. code-block:: text

    POWER UNITS PASS rop_partition, rop_top
    floorplan check: 36912 passed, 0 failed              (partition)
    floorplan check: 42349 passed, 0 failed              (top)
    XCHECK PASS 625 cycles checked, 3 data blocks, 4 hits (RTL, synthesized, routed)
    LATENCY PASS worst 9 cycles over 64 records, bound 12
    MERGE NODE PASS 5 cases, 15 records, and the random run of 6003 records, seed 1
    FLAT TIMING PASS slow func: ports setup 0.646 ns (u_part1 in), ports hold 0.916 ns (u_part2 in)
    FLAT TIMING PASS fast shift: ports setup 18.899 ns (u_part2 out), ports hold 0.341 ns (u_part2 in)
    PORT BUDGETS PASS slow shift: max margin 0.009 ns (u_part2/drain_ready[15]), min margin 0.183 ns
    PORT BUDGETS PASS fast func: max margin 0.507 ns (u_part0/drain_hit[187]), min margin 0.162 ns (u_part1/rec_hold_ts[5])
    CLOCK TREE PASS slow: insertion 3.395 ns (limit 5.1), skew 0.462 ns (limit 0.6)
    CLOCK TREE PASS fast: insertion 1.623 ns (limit 5.1), skew 0.403 ns (limit 0.6)
    UTILIZATION PASS rop_partition 50.22% (limit 53%)
    SCAN PASS: 8 chains, 27800 bits compared with test mode, scan enable and both resets asserted
    STANDALONE SDC PASS slow func: 703 ports, 2812 figures compared, 0 looser, stricter by up to 91.22 ps against credits up to 91.14 ps
    STANDALONE TIMING PASS slow func: 23 port groups, least setup 0.493 ns, least hold 0.405 ns
    STANDALONE TIMING PASS fast func: 23 port groups, least setup 0.962 ns, least hold 0.100 ns

``make standalone-timing-first-budgets`` reached a verdict in each of its
six sessions, and each failed on hold, at 8 ports at the slow corner
(-0.145 ns), 182 at typical (-0.220 ns) and 680 at fast (-0.300 ns). The
layout was closed to the current budgets only, and those files are not in
the hand-off.

The port budget check holds with 0.009 ns on a maximum, against 0.162 ns in
release 1.0.1. The README lists it as open.

Hand-off
--------

``make handoff`` found every file already built by ``make signoff`` and
ended at once. ``build/handoff`` holds 43 files: the 25 of ``make
handoff`` (19 views, netlists, parasitics, layouts and constraint files and
the 6 current standalone files), and the 12 flat timing and port budget
logs and 6 standalone slack reports that ``make signoff`` adds. Release
1.0.1 held 58, with the 3 first budget SDC files, their 6 standalone files
and their 6 slack reports, which the hand-off no longer carries.

Not checked
-----------

* No sign-off run checked density. It is left to the chip's fill.
* CI ran on ``88a1bac``, the commit of these results, in a clean clone with
  an empty ``HOME`` and passed 16 of 16 steps in 904 s.
* The GDS files were not compared with those of the build on which the
  figures were recorded. Only the DEF files were.
