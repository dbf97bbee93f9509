Late drops by age, the scan enable's timing and the port budget bar
===================================================================

Three faults were mended in one layout: the region writer decided late
drops by a half-range compare that fails for hits 2,048 BX or more away from
``rd_ts``, no mode timed ``scan_en``, and the port budget check did not hold
the 0.05 ns that the targets ask for. The layout is built anew from rtl/,
which now also holds the saturating counters of release 1.3's ECO.

Late rule
---------

The writer compared a hit's timestamp with ``rd_ts`` modulo 4096 over a half
range (``age = read_ts - hit_ts``, older when bit 11 is clear). Two cases
show the fault, and each is now a run of the bench.

* ``late_old_hit``: at BX count 2,620, with ``rd_ts`` at 2,606 in partition
  1, region 0, one hit with ts 520 (2,100 BX old) arrives on pair 19 among
  fresh hits on pairs 16 to 23. 2,606 - 520 = 2,086 reads as newer than
  ``rd_ts``, so the hit was stored in bin 8, blocked that bin for the fresh
  hits and left 4,096 BX after its crossing, out of timestamp order.
* ``late_far_behind``: every lane stopped for 4,500 BX under fresh hits at
  1.2 per cycle, until the hold limit stops the regions more than 2,048 BX
  behind. With a lag of 2,049 to 4,095 BX a fresh hit read as older than
  ``rd_ts``, and late is tested before the lag rule, so it was counted as
  late. At 0.3 hits per cycle the lane FIFOs fill only near
  crossing 3,940 in this bench, too late for any region to fall that far
  behind, so the run uses 1.2 and proves from the stream that every region
  was at least 2,048 BX behind (2,359 BX).

The writer now takes each hit's age, the BX count less ts modulo 4096, at
the grant, in the same cycle in which the lag register takes the count. In
the next cycle it compares the age, plus one if a bin opened in between,
with the exact lag. Ages of 4080 and more are hits newer than the count, and
a region 4,096 BX or more behind has no late hits. The interface now states
the rule and an input limit: a hit must be taken within 4,064 BX of its
crossing. The model compares the hit's crossing with ``rd_ts`` exactly,
which within that limit is the same rule.

.. list-table:: The two runs and ``long_stall`` before and after (bench on rtl/, Verilator)
   :header-rows: 1

   * - run
     - half-range writer
     - writer by age and lag
   * - ``late_old_hit``
     - FAIL: ``OVF[2]`` 42, ``LATE[2]`` 0, the old hit on the lanes
     - PASS: ``LATE[2]`` 1, ``OVF[2]`` 0
   * - ``late_far_behind``
     - FAIL: ``LATE`` 515 to 581 in every region
     - PASS: ``LATE`` 0, ``OVF`` equal to the undelivered hits
   * - ``long_stall``, with the model's new rule
     - FAIL: region 0 ``OVF`` 1,621 where the model has at least 1,681
     - PASS: ``LATE`` 0, ``OVF`` 3,171 to 3,513 per region

Sign-off allows twelve bench runs, and the list held twelve, so the two new
runs stand in both configurations as an extra bench, which coverage and
mutants count. ``make late-bench`` runs them, and ``make late-bad-fails``
runs them on a copy with the old compare (``tests/cases/late_half_range.patch``),
where each fails with its message. Both targets are in CI and ``make
signoff``. The saturation runs offer held hits up to about 21,000 BX after
their crossing, past the new limit. They count as overflow under either
reading of their age, so the runs stay as they are.

Why not an ECO
--------------

The partition's synthesis grew from 18,729 cells (release 1.2's RTL with the
saturating counters) to 18,969, with 24 more registers. The spare cells give
232 gates after the counters' ECO and only a few flops, far from 240 cells
and 24 registers, so the layout was built anew from rtl/ with both changes.
The ECO's script and checks stay in eco/, checks/ and signoff/ and run at
``aca9dad`` (eco/README.rst).

Scan enable
-----------

Every mode held ``scan_en`` constant: at 0 in the functional files and at 1
in the shift files, at both levels. No path from the port to a scan flop's
enable or a clock gate's test enable was timed, and ``make port-budgets``
skipped the pin as constant. The shift files now leave ``scan_en`` free with
``test_mode`` at 1, so the shift mode times the enable and the shift and
capture paths alike at the shift clock. On the 1.3 layout sign-off then
timed 6,106 enable endpoints in the partition and 4,535 in the top, with
least slack +23.4 ns setup and +0.864 ns hold (partition) and +23.7 ns and
+0.197 ns (top), and the top's rebuilt layout with the new shift files came
out equal to the old.

The partition's shift budget for the enable was 2.95 / -0.30 ns, which no
check had seen. On the first timed run it failed by 10.27 ns, since the top's
port alone takes 10 ns in shift. It is set by the rebudget rule from flat
timing of the current layout: up to 12.552 ns after the mean (``u_part1``,
slow) and 0.551 ns at the earliest (``u_part2``, fast) give 12.85 / 0.40 ns.

Port budget bar
---------------

``make port-budgets`` now fails on any margin below 0.05 ns. Its new bad
case budgets the drain inputs at 4.87 ns, 0.019 ns over their latest
arrival of 4.851 ns, and fails with that one pin.

Results
-------

``make signoff THREADS=4`` ran in a clean clone at ``5d3821d`` with an empty
build folder. Its DEF files equal those of the build in which the own checks
ran, and every own check and bad case gave its expected result there. Its
partition run failed the ``record`` check alone, on figures recorded for the
1.3 base. ``signoff run --record`` then wrote the new figures, the partition
by a whole run and the top by its timing, power, routing, size and placement
groups, and a second whole run of the partition gave SIGNOFF PASS with 31
checks, ``record`` included. The top's run in ``make signoff`` passed 30 checks, DRC with the kit's
extra rules (7,128 s), LVS and ``record`` on the newly recorded figures
included, and failed ``levels`` alone, because the partition's report in
that build folder was the first, failing run.

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rop_partition: 31 passed; not applicable: frozen, levels, faults

.. list-table:: Release 1.3's ECO (``5f0120e``) against the new layout (``5d3821d``)
   :header-rows: 1

   * - figure
     - 1.3 ECO
     - new layout
     - source
   * - partition synthesis, cells and registers
     - 18,729, 5,699
     - 18,969, 5,723
     - ``make synth-partition``
   * - partition setup, hold
     - +0.587, +0.098 ns
     - +0.588, +0.096 ns
     - sign-off ``slack``
   * - top setup, hold (estimates)
     - +0.235, +0.055 ns
     - +0.194, +0.060 ns
     - sign-off ``slack``
   * - power, partition and chip
     - 10.98, 66.67 mW
     - 11.36, 68.26 mW
     - sign-off ``power``
   * - partition utilization
     - 52.88%
     - 53.01%
     - ``make utilization``
   * - flat timing at the ports, setup and hold
     - +0.754, +0.269 ns
     - +0.733, +0.270 ns
     - ``make flat-timing``
   * - least port budget margins, maximum and minimum
     - 0.252, 0.126 ns
     - 0.099, 0.143 ns
     - ``make port-budgets``
   * - clock insertion, skew slow and fast
     - 3.309, 0.295, 0.302 ns
     - 3.391, 0.299, 0.284 ns
     - ``make clock-tree``
   * - timed endpoints, partition and top
     - 25,101, 23,979
     - 31,327, 28,514
     - sign-off ``slack``
   * - mutants, partition
     - 100%, 95%
     - 100%, 90%
     - sign-off ``mutants``
   * - coverage, partition
     - 99.57%, 99.33%
     - 99.57%, 99.33%
     - sign-off ``coverage``

The least maximum margin is now 0.099 ns at ``u_part0/drain_hit[113]``,
where the new top brings the drain input 0.15 ns later than the 1.3 top did.
The least minimum margin is 0.143 ns (``u_part1/rec_hold_ts[4]``, fast). The
scan enable keeps 0.298 ns on its maximum and 0.151 ns on its minimum. All
keep the 0.05 ns bar. The partition's power rose 0.39 mW with the
new layout, 0.14 mW under its goal.

What failed or went unchecked
-----------------------------

* ``make signoff``'s partition run failed its ``record`` check only:
  exceptions, timed endpoints, power and wire length moved by more than
  2% from the figures recorded on the 1.3 base. The figures were recorded
  again on this layout (``--record``) and committed.
* The top's run in ``make signoff`` failed ``levels``, which reads the
  partition's report in the same build folder, and that was the first,
  failing run. ``make signoff`` therefore exited with an error.
* The top holds 3,793 hold and delay cells (``make power-units``), against
  3,162 on the 1.3 base and at most 2,746 that release 1.3 set. The
  partition holds 1,209. The count was not worked on here.
* Mutants that survive sign-off's draw: the reset term of the clock gate of
  region 0's bin 11 and region 1's next-timestamp register in the partition
  (90% of the control draw), and the framer's empty flag in the top.
* The scan enable's slack per endpoint comes from a flat query run outside
  the repository's checks. The partition's power rose 0.39 mW against the
  1.3 ECO's. Its region writers take 1.87 mW (``make power-units``), but
  1.3's table by unit was not kept, so the rise is not split by unit.
* The router's repair at the new top warns that switching neighbours could
  move two nets ahead of reset pins: ``net11409``, between two repair
  buffers, by 0.62 of the supply in the ECO round, and ``_01391_``, the
  output of the reset gate of ``u_reset_pipe.g_group[3]``, by 0.64 in the
  detailed route. The 1.3 top had neither. Not traced.
