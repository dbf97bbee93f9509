The current layout's sign-off in one run
========================================

The layout of run record "Late drops by age, the scan enable's timing and
the port budget bar" was signed off at the partition only in a second run:
the first ``make signoff`` at ``5d3821d`` failed the partition's ``record``
check on figures recorded for the 1.3 base, and the top's ``levels`` check
then read that failing report. Since then the figures have been recorded
on this layout (runs/signoff.csv), and no RTL, constraint or flow file has
changed.

Run
---

``make signoff THREADS=4`` ran in a clean clone at ``85c5f71`` with an empty
build folder, from 00:54 to 03:30 on 2026-12-26. Both levels' DEF files
equal those of the run at ``5d3821d`` (SHA-256 ``3509309123071c1b...`` for
the partition, ``d737a6920f7b4d6f...`` for the top).

Both levels gave SIGNOFF PASS in that one run, the partition's report in
place before the top's run began. The closing lines of the two reports:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults

::

   PASS  drc          3 of 3 items passed, 6578 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rop_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check and bad case of ``make signoff`` gave its expected result,
and ``make signoff`` ended without an error.

.. list-table:: Sign-off of the current layout, ``make signoff`` at ``85c5f71``
   :header-rows: 1

   * - figure
     - ``rop_partition``
     - ``rop_top``
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup, hold slack
     - +0.588, +0.096 ns
     - +0.194, +0.060 ns (estimate)
   * - power, workload
     - 11.36 mW
     - 68.26 mW with four partitions
   * - DRC with the kit's extra rules
     - clean (1,508 s)
     - clean (6,578 s)
   * - mutants, all and control
     - 100%, 90%
     - 96.7%, 100%
   * - coverage, lines and branches
     - 99.6%, 99.3%
     - 99.5%, 99.4%
   * - bench runs, time in all
     - 47 s
     - 46 s

The figures equal those of the run at ``5d3821d``, as the DEF files do.

CI ran ``.ci/run`` at ``85c5f71`` in a clean clone with an empty home
folder: 24 of 24 steps passed in 1,153 s.

What failed or went unchecked
-----------------------------

* The top holds 3,793 hold and delay cells against at most 2,746, listed
  in signoff/pending. Nothing was changed for it.
* The twelve bench runs took 47 s at the partition and 46 s at the top,
  against the 40 s that sign-off asks for.
* The other open items of the README stand as they were: the surviving
  mutants, the 0.099 ns port budget margin, the partition's power 0.14 mW
  under its goal, the router's coupling warnings at the top, the antenna
  diodes not counted again and density unchecked.
