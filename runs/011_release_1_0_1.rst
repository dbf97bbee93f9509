Release 1.0.1
=============

Release 1.0.1 is commit ``f4ddc41``. It keeps the layouts of release 1.0
and changes what is checked and handed over. The top's sign-off has
``patience = 3``, the standalone constraint files leave out the common clock
path credit, and the merge node has a testbench of its own. We cloned the
commit into a new folder with an empty build folder and, from 03:12, ran
``make signoff THREADS=4`` and then ``make handoff THREADS=4``.
Once ``make signoff`` had given the partition's verdict, ``signoff run
--release`` started at both levels in the same checkout, each with its own
``--out`` (``build/signoff/rop_partition.release`` and
``build/signoff/rop_top.release``), beside the top's sign-off.

.. list-table:: Times of the release run (UTC, 24 December)
   :header-rows: 1

   * - step
     - start
     - end
     - exit
   * - ``make signoff``
     - 03:12
     - 06:11
     - 0
   * - ``signoff run --release``, ``rop_partition``
     - 03:40
     - 03:56
     - 0
   * - ``signoff run --release``, ``rop_top``
     - 03:40
     - 04:04
     - 0
   * - ``make handoff``
     - 06:11
     - 06:11
     - 0

The DEF files of both levels are equal to those of release 1.0. We compared
them byte for byte with a clean build of ``19f245b`` made on the same
machine that day (SHA-256 ``0b9a6d77...`` for the partition, ``765519b3...`` for the
top). The twelve standalone files that the build wrote equal the committed
ones.

Verdicts
--------

.. code-block:: text

    make signoff:     SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    make signoff:     SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults
    --release:        SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults
    --release:        SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults

Every sign-off figure came out as in release 1.0. The partition has setup
+0.507 ns, hold +0.129 ns, 25.61 mW and 1,736,381 um2. The top has setup
+0.233 ns, hold +0.138 ns and 144.82 mW. At the top both ``drc`` runs took
the partition as a block that had passed at its own level, from
``build/signoff/rop_partition/report.json`` of this checkout, and neither
checked density. The ``--release`` run left out the kit's extra rules, as it
does for a release of over 10,000 cells.

DRC decks of the top
--------------------

The top's ``drc`` took 8,801 s in ``make signoff`` against 7,933 s in
release 1.0. The decks ran side by side, and the two ``--release`` runs
shared the machine for the first 24 minutes. Times are from each deck's
command file to its marker database.

.. list-table:: Deck times of the top's ``drc`` in ``make signoff``
   :header-rows: 1

   * - deck
     - start
     - time
   * - extra0
     - 03:46
     - 5,929 s (99 min)
   * - extra1
     - 03:46
     - 505 s
   * - extra2
     - 03:46
     - 461 s
   * - extra3
     - 03:54
     - 461 s
   * - extra4
     - 03:46
     - 8,409 s (140 min)
   * - extra5
     - 03:55
     - 330 s
   * - wells
     - 04:00
     - 312 s
   * - front
     - 04:02
     - 298 s
   * - back
     - 04:06
     - 316 s

The ``--release`` run ran the wells, front and back decks alone and took
938 s in all. Sign-off's time-out for a deck on a die this large is 180
minutes. On another machine a clean run of ``3c33b2e`` had extra decks still
running at that limit after 12,042 s of ``drc``, 1.5 times the 7,933 s of
release 1.0. At that ratio extra4 would take about 210 minutes there. With
``patience = 3`` the time-out is 540 minutes, 3.9 times the longest deck
here and about 2.6 times that estimate. The deck, the checked GDS and the
rule set are unchanged.

Own checks
----------

Every own check of ``make signoff`` passed and every bad case failed. Lines
from the run's log:

.. code-block:: text

    floorplan check: 40816 passed, 0 failed              (partition)
    floorplan check: 47233 passed, 0 failed              (top)
    XCHECK PASS 625 cycles checked, 3 data blocks, 4 hits (RTL, synthesized, routed)
    LATENCY PASS worst 9 cycles over 64 records, bound 12
    MERGE NODE PASS 5 cases, 15 records
    FLAT TIMING PASS slow func: ports setup 0.727 ns (u_part3 in), ports hold 0.910 ns (u_part2 in)
    FLAT TIMING PASS fast shift: ports setup 18.829 ns (u_part0 out), ports hold 0.321 ns (u_part3 in)
    PORT BUDGETS PASS slow shift: max margin 0.162 ns (u_part1/drain_ready[15]), min margin 0.197 ns
    PORT BUDGETS PASS fast func: max margin 0.525 ns (u_part3/drain_hit[104]), min margin 0.129 ns (u_part0/cfg_window[2])
    CLOCK TREE PASS slow: insertion 3.439 ns (limit 5.1), skew 0.500 ns (limit 0.6)
    CLOCK TREE PASS fast: insertion 1.556 ns (limit 5.1), skew 0.218 ns (limit 0.6)
    UTILIZATION PASS rop_partition 51.56% (limit 53%)
    SCAN PASS: 8 chains, 27789 bits compared with test mode, scan enable and both resets asserted
    STANDALONE SDC PASS slow func: 703 ports, 2812 figures compared, 0 looser, stricter by up to 83.28 ps against credits up to 83.18 ps
    STANDALONE TIMING PASS slow func: 23 port groups, least setup 0.480 ns, least hold 0.393 ns
    STANDALONE TIMING PASS fast func: 23 port groups, least setup 0.942 ns, least hold 0.091 ns

The new checks of this release behaved as follows.

* ``make merge-node`` passed its five cases, and each of the nine patched
  copies of the node failed in the case and check meant for it.
* ``make standalone-compare`` passed all twelve files. The copy with one
  ``drain_ready`` budget loosened by 0.01 ns failed with 16 figures looser
  than the budget from the reference register's own arrival, and the copy
  tightened past the credit failed with 16 figures past it.
* ``make standalone-timing`` passed all six current files. The copy with one
  ``drain_ready`` budget raised by 2 ns failed at those ports (-0.628 ns).
* ``make standalone-timing-first-budgets`` reached a verdict in each of its
  six sessions. Each failed on hold, at 8 ports at the slow corner
  (-0.157 ns), 182 at typical (-0.228 ns) and 684 at fast (-0.309 ns). The
  layout was closed to the current budgets only.

Hand-off
--------

``make handoff`` found every file already built by ``make signoff`` and
ended at once. ``build/handoff`` holds 58 files, the 46 of release 1.0 and
the partition's slack reports under each of the 12 standalone files.

Not checked
-----------

* No sign-off run checked density. It is left to the chip's fill.
* CI ran on ``f4ddc41`` in a clean clone with an empty ``HOME`` beside the
  release run and passed 16 of 16 steps in 746 s.
* The GDS files were not compared with those of release 1.0. Only the DEF
  files were.
