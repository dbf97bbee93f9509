Runs
====

Each record gives a deciding run: its cause, the change and the figures
before and after.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - subject
     - result
   * - 001_first_synthesis
     - partition
     - open-core table size against cell count
     - ``OPEN_CORES`` = 4
   * - 002_top_congestion
     - top
     - band, lane pins and grid against global-route overflow
     - overflow 16,985 to 0, detailed route 166 violations to 0
   * - 003_top_clock_and_route
     - top
     - clock tree, shift hold and route to GDS
     - 6_final setup +0.642 ns, hold +0.132 ns, clk_axi lead 1.24 ns
   * - 004_partition_to_gds
     - partition
     - south-edge shorts, port buffers, clock tree and views
     - sign-off OPEN (27 passed, rtl pending), setup +0.089 ns, hold +0.116 ns, no router or DRC violation
   * - 005_top_ir_drop
     - top
     - grid faults in the north strip and one band strap group against static IR drop
     - flow's analysis 14.5% to 0.56% (VDD), 1.9% to 0.29% (VSS), sign-off 0.12% (VDD) and 0.11% (VSS)
   * - 006_first_full_pass
     - both
     - ``make signoff`` from a clean checkout, register naming, port buffers
       and the divider's offset
     - partition SIGNOFF PASS, top SIGNOFF OPEN on two ``tool:`` rows, own
       checks pass
   * - 007_rebudget
     - both
     - port budgets in the four contexts, rebudget, budget views and a
       sign-off ECO round
     - port budgets hold with 0.150 ns or more, flat timing positive,
       partition SIGNOFF PASS
   * - 008_extraction
     - both
     - the flow's parasitics against sign-off's: via resistances and corner
       capacitance, and the top's sign-off ECO round removed
     - sign-off setup +0.507 ns (partition) and +0.265 ns (top), flow 0.006 to
       0.105 ns below sign-off at the 20 worst endpoints
   * - 009_scan_order_and_skew
     - top
     - the top's scan segment after the last partition, chain ends, and
       trials on the skew across both levels
     - sign-off ``equiv`` and ``rtl`` pass at the top, skew 0.500 ns kept
   * - 010_release
     - both
     - release 1.0 from a clean checkout, ``make signoff`` and
       ``make handoff``, ``signoff run --release``
     - SIGNOFF PASS at both levels (31 checks each), own checks pass,
       ``--release`` PASS at both levels
   * - 011_release_1_0_1
     - both
     - release 1.0.1 from a clean checkout, ``make signoff``, ``make
       handoff`` and ``signoff run --release`` in the same checkout, deck
       times and ``patience``
     - SIGNOFF PASS at both levels (31 checks each), ``--release`` PASS at
       both levels, own checks pass, DEF files equal to release 1.0
   * - 012_clock_gating
     - both
     - power by unit, clock gating of both levels, lane SRAM read enable,
       gated branches of the top's tree, hold buffers
     - 25.61 to 11.18 mW (partition), 144.82 to 67.81 mW (top with its
       partitions), skew 0.462 ns; top hold buffers 5,175 to 8,154
   * - 013_release_1_1
     - both
     - release 1.1 from a clean checkout, ``make signoff``, ``make
       handoff`` and ``signoff run --release`` in the same checkout
     - SIGNOFF PASS at both levels (31 checks each), ``--release`` PASS at
       both levels, own checks pass, 11.18 and 67.81 mW
   * - 014_top_hold_buffers
     - top
     - hold paths into gated registers against 1.0.1, the flow's view
       before repair, hold repair from the global route and to its margin,
       the trees behind the clock gates, scan order by clock group
     - top hold and delay cells 8,154 to 2,615, skew 0.317 ns, least port
       budget margin 0.056 ns
   * - 015_partition_outline
     - both
     - partition rows sized from the gated netlist, trials at 248 and 250
       rows, the top around the shorter partitions, the partition's reset
       tree
     - 249 rows, utilization 52.73%, reset net 20 to 4 levels, recovery
       slack 2.19 to 5.82 ns
   * - 016_release_1_2
     - both
     - release 1.2 from a clean checkout, ``make signoff``, ``make
       handoff`` and ``signoff run --release`` in the same checkout, 1.1
       against 1.2
     - SIGNOFF PASS at both levels (31 checks each), ``--release`` PASS at
       both levels, own checks pass, DEF files and GDS layouts equal to the
       build of ``9cb26ef``, 11.23 and 67.34 mW
   * - 017_spare_cells_and_eco
     - both
     - spare cells at both levels, the partition's reset tree against
       coupling, the 1.3 base's sign-off, the saturating counters as a
       metal-only ECO on the base's partition, its checks and sign-off
     - base SIGNOFF PASS at both levels, ECO partition SIGNOFF PASS, 24
       spares and 108 nets, no cell changed, GDS equal below Metal1; top
       hold cells 3,162 (open)
   * - 018_late_rule_and_scan_enable
     - both
     - late drops by age against the exact lag, a new layout with the
       saturating counters in rtl/, ``scan_en`` timed in shift, the port
       budget check at 0.05 ns
     - the late runs fail on the half-range writer and pass on rtl/; partition SIGNOFF PASS (31 checks, after ``--record``); top 30 of 31 checks (``levels`` on the partition's first run); top hold cells 3,793 (open)
   * - 019_signoff_in_one_run
     - both
     - the current layout's ``make signoff`` in a clean clone, unchanged
       design
     - SIGNOFF PASS at both levels in one run (31 checks each), own checks
       pass, DEF files equal to those of ``5d3821d``; top hold cells 3,793
       (open)
   * - 020_held_axi_responses
     - both
     - the bench holds AXI responses with ``bready`` and ``rready`` at 0 and
       checks them unchanged, two faulty slaves as bad cases
     - both faults caught; SIGNOFF PASS at both levels with the new bench
       (31 checks each), DEF files and figures unchanged

.. list-table:: Runs (slow corner for setup, fast for hold, extracted after routing)
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
   * - 001
     - ``4a2fa08``
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 732,579 cells and macros
   * - 002, band of 350 um
     - before ``39b03c9``
     - top
     - global route
     - 
     - 
     - 
     - 16,985
     - 
     - die 7040 x 1425
   * - ``make all``
     - ``ba9a2de``
     - top
     - global route
     - -2.658 at placement (scan enable budget)
     - -9.054 at placement
     - 
     - 57
     - 
     - not recorded
   * - 002, final floorplan
     - ``6698c4d``
     - top
     - detailed route
     - 
     - 
     - 
     - 0
     - 166 to 0 router violations
     - die 7040 x 1614
   * - 003
     - ``04250ec``
     - top
     - 6_final, GDS
     - +0.642
     - 0
     - +0.132
     - 0
     - 0 router violations
     - die 7040 x 1614
   * - 004
     - ``4c56495``
     - partition
     - sign-off
     - +0.089 (sign-off)
     - 0
     - +0.116 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 997.92
   * - 005
     - ``2a55967``
     - top
     - 6_final
     - +0.258
     - 0
     - +0.142
     - 0
     - 0 router violations
     - die 7040 x 1614
   * - 006
     - ``24af59d``
     - partition
     - sign-off PASS
     - +0.156 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 997.92, cells 599,146
   * - 006
     - ``600a439``
     - top
     - sign-off OPEN (``tool:`` rows)
     - +0.527 (flow, extracted)
     - 0
     - +0.141 (flow, extracted)
     - 0
     - 0 router violations, deck clean
     - die 7040 x 1614.06
   * - 007, rebudget
     - ``187c401``
     - top
     - global route
     - 
     - 
     - 
     - 1 (one Metal3 track)
     - 
     - die 7040 x 1614.06
   * - 007, budget views
     - ``17e0a6f``
     - both
     - 6_final, own checks
     - +0.189 partition, +0.039 top (budget views)
     - 0
     - +0.126, +0.091
     - 0
     - 0 router violations
     - partition 28,894 cells, 51.11%
   * - 007
     - ``2bb5156``
     - partition
     - sign-off PASS
     - +0.174 (sign-off)
     - 0
     - +0.113 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 997.92
   * - 007
     - ``2bb5156``
     - top
     - sign-off FAIL (``slack``)
     - -0.322 (sign-off, 3 endpoints)
     - -0.451
     - +0.123 (sign-off)
     - 0
     - 0 (deck)
     - top 36,168 cells
   * - 007, sign-off ECO
     - ``0388a52``
     - top
     - sign-off
     - +0.156 (sign-off)
     - 0
     - +0.136 (sign-off)
     - 0
     - 0 (deck), SIGNOFF OPEN on ``tool:`` rows
     - top 36,721 cells
   * - 008
     - ``682a836``
     - partition
     - 6_final, sign-off ``parasitics``, ``slack``, ``electrical``
     - +0.478 (flow), +0.507 (sign-off)
     - 0
     - +0.121 (flow), +0.129 (sign-off)
     - 0
     - 0 router violations
     - partition 29,110 cells, 51.56%
   * - 008
     - ``682a836``
     - top
     - 6_final, sign-off ``parasitics``, ``slack``, ``electrical``
     - +0.055 (flow, budget views), +0.265 (sign-off)
     - 0
     - +0.056 (flow, budget views), +0.142 (sign-off)
     - 0
     - 0 router violations
     - top 38,522 cells, 69.70%
   * - 009, scan order
     - ``098657e``
     - top
     - 6_final, own checks
     - +0.077 (flow, budget views)
     - 0
     - +0.096 (flow, budget views)
     - 0
     - 0 router violations, skew 0.780 ns (fails)
     - top 37,797 cells
   * - 009, inner taps
     - uncommitted trial on ``098657e``
     - top
     - clock tree
     - -1.127 (placement estimate)
     - -419.4
     - -0.116 (placement estimate)
     - 74,707 gcell edges at global route
     - 
     - 
   * - 009, quarters behind
     - uncommitted trial on ``098657e``
     - top
     - clock tree
     - -0.255 (placement estimate)
     - -325.4
     - -0.016 (placement estimate)
     - 
     - 
     - 
   * - 009
     - ``c2383fa``
     - top
     - sign-off without ``drc`` (29 checks passed)
     - +0.062 (flow, budget views), +0.233 (sign-off)
     - 0
     - +0.062 (flow, budget views), +0.138 (sign-off)
     - 0
     - 0 router violations, skew 0.500 ns
     - top 38,071 cells
   * - 010, release
     - ``19f245b``
     - partition
     - sign-off PASS
     - +0.507 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 997.92, 51.56%
   * - 010, release
     - ``19f245b``
     - top
     - sign-off PASS
     - +0.233 (sign-off)
     - 0
     - +0.138 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1614.06
   * - 011, release
     - ``f4ddc41``
     - partition
     - sign-off PASS, ``--release`` PASS
     - +0.507 (sign-off)
     - 0
     - +0.129 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 997.92, 51.56%
   * - 011, release
     - ``f4ddc41``
     - top
     - sign-off PASS, ``--release`` PASS
     - +0.233 (sign-off)
     - 0
     - +0.138 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1614.06
   * - 012, gated
     - ``c708cc8`` (sign-off at ``1cace8b``)
     - partition
     - sign-off PASS
     - +0.518 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 997.92, 50.22%, 11.18 mW
   * - 012, gated
     - ``c708cc8`` (sign-off at ``1cace8b``)
     - top
     - sign-off without ``drc``
     - +0.558 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 0
     - 0 router violations
     - die 7040 x 1614.06, 67.81 mW
   * - 012, lag 0
     - uncommitted trial on ``e73c568``
     - top
     - 6_final, own checks
     - +0.756 (flat timing, ports)
     - 0
     - +0.348 (flat timing, ports)
     - 0
     -
     - 9,238 hold buffers, skew 0.386 ns
   * - 013, release
     - ``46e5e51``
     - partition
     - sign-off PASS, ``--release`` PASS
     - +0.518 (sign-off)
     - 0
     - +0.133 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 997.92, 50.22%, 11.18 mW
   * - 013, release
     - ``46e5e51``
     - top
     - sign-off PASS, ``--release`` PASS
     - +0.558 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1614.06, 67.81 mW
   * - 014 and 015, 1.2 work
     - ``9cb26ef``
     - partition
     - sign-off PASS (``--record``, then a run that compared)
     - +0.627 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 948.78, 52.73%, 11.23 mW, 1,199 hold cells
   * - 014 and 015, 1.2 work
     - ``9cb26ef``
     - top
     - sign-off PASS
     - +0.169 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1564.92, 67.34 mW, 2,615 hold cells
   * - 016, release
     - ``c9fd8e1``
     - partition
     - sign-off PASS, ``--release`` PASS
     - +0.627 (sign-off)
     - 0
     - +0.093 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 948.78, 52.73%, 11.23 mW, 1,199 hold cells
   * - 016, release
     - ``c9fd8e1``
     - top
     - sign-off PASS, ``--release`` PASS
     - +0.169 (sign-off)
     - 0
     - +0.092 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1564.92, 67.34 mW, 2,615 hold cells
   * - 017, 1.3 base
     - ``5f3737c``
     - partition
     - sign-off PASS (``--record``)
     - +0.588 (sign-off)
     - 0
     - +0.099 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 948.78, 52.88%, 10.97 mW, 1,187 hold cells, 256 spares
   * - 017, 1.3 base
     - ``5f3737c``
     - top
     - sign-off PASS (``--record``)
     - +0.236 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1564.92, 66.65 mW, 3,162 hold cells, 347 spares
   * - 017, 1.3 ECO
     - ``5f0120e``
     - partition
     - ECO stage, sign-off PASS (``--record``)
     - +0.587 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0 (deck)
     - the base's cells, 24 spares used, 109 nets rerouted, 10.98 mW
   * - 017, 1.3 ECO
     - ``5f0120e``
     - top
     - the base's layout; sign-off, the DRC not ended
     - +0.235 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - not run
     - 66.67 mW
   * - 018, new layout
     - ``5d3821d``
     - partition
     - sign-off PASS (``--record``)
     - +0.588 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 948.78, 53.01%, 11.36 mW, 1,209 hold cells, 256 spares
   * - 018, new layout
     - ``5d3821d``
     - top
     - sign-off, 30 checks passed, ``levels`` failed (the partition's first run)
     - +0.194 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1564.92, 68.26 mW, 3,793 hold cells, 347 spares
   * - 019, one run
     - ``85c5f71``
     - partition
     - sign-off PASS
     - +0.588 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 948.78, 53.01%, 11.36 mW (the layout of 018)
   * - 019, one run
     - ``85c5f71``
     - top
     - sign-off PASS (DRC 6,578 s)
     - +0.194 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1564.92, 68.26 mW (the layout of 018)
   * - 020, held responses
     - ``1075dac``
     - partition
     - sign-off PASS
     - +0.588 (sign-off)
     - 0
     - +0.096 (sign-off)
     - 0
     - 0 (deck)
     - die 1740 x 948.78, 53.01%, 11.36 mW (the layout of 018)
   * - 020, held responses
     - ``1075dac``
     - top
     - sign-off PASS (DRC 9,037 s)
     - +0.194 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0 (deck)
     - die 7040 x 1564.92, 68.26 mW (the layout of 018)
