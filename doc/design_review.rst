Design review
=============

The architecture was reviewed before design work by readers who had only the
requirements and the architecture, and a second set of cases was worked
through later. Each row gives a failing case, its severity, what we changed
and the test or run that covers it. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counted from the ``clk_core`` pin, a 4.0 ns insertion, 5% derate and
       0.45 ns clock-to-Q leave ``drain_ready`` 0.7 ns late and
       ``lane_data`` under 0.2 ns.
     - serious
     - Top port budgets count from the mean clock arrival at the port
       registers, AXI budgets from ``axi_aclk`` at its pin. Insertion stays
       at most 5.1 ns.
     - sign-off timing at both levels (port budgets, port-register skew),
       input hold at the fast corner with minimum delays of 0
   * - R2
     - Clusters at random positions straddle cores in about 30% of cases:
       1.05 records per cycle against the tree's 1, up to 41 of the lanes'
       41.4 bits per cycle.
     - serious
     - None to the tree, since a wider tree still loads the lanes to 99%.
       The throughput requirement's cluster is one core in one BX, so
       2 hits per cycle is 0.8 records per cycle.
     - testbench run ``test=workload`` (sustained rate and lost hits) and
       the straddling stress run (rate and drops reported)
   * - R3
     - ``LANE_EN`` changed from 1111 to 0011 after ``RUN`` falls, with about
       24 blocks still in flight: blocks are striped over a new lane set
       without a mark, or left in disabled lanes. A ``WINDOW`` change skips
       or repeats bins. An AXI reset cleared the configuration in mid-run.
     - serious
     - Configuration on ``clk_core`` under ``rst_n``. ``WINDOW`` and
       ``LANE_EN`` writes only while ``IDLE``, else SLVERR. The AXI reset
       clears only the interface state.
     - testbench runs with writes while not idle and an AXI reset in
       mid-traffic
   * - R4
     - A 0 shifted into a partition's reset register clears all eight chains
       on the next shift edge.
     - serious
     - A reset gate holds every reset pin inactive while ``test_mode`` is 1.
       Lockup latches have their reset tied inactive.
     - scan shift simulation through every chain, with 0s through the reset
       registers
   * - R5
     - With the divider cleared by both resets, ``axi_aclk`` has no edges
       during a joint reset, so the AXI domain can be neither reset nor
       released.
     - serious
     - ``rst_n`` alone clears the divider. ``axi_aclk`` stays low during a
       core reset and starts with a fixed phase after it.
       ``s_axi_aresetn`` stays asserted for its minimum length after
       ``rst_n`` is released.
     - testbench reset runs (each alone, both together at minimum length
       from a random start), four-state simulation after reset
   * - R6
     - A divider balanced like every other top flop puts the ``clk_axi``
       registers 1.4 ns late, about 5.65 ns with derate, over the 5.1 ns
       insertion and 0.6 ns skew limits.
     - serious
     - The divider is clocked from a tap about 1.4 ns earlier.
     - insertion and skew from flat timing, ``clk_axi`` sinks included
   * - R7
     - Partitions touching the north die edge leave the 1,728 top drain
       ports wired straight to partition pins without the buffer that the
       electrical check requires.
     - serious
     - Partitions sit 10 um below the north edge, and that strip holds a
       buffer for each top drain port.
     - sign-off electrical check at the top, floorplan check in CI
   * - R8
     - The drain pin window formula gives -10 to 100 um for pair 0 and 1640
       to 1750 um for pair 15, outside the block, and the 369 um channel
       assumed no halo.
     - minor
     - Windows clipped to the block. Buffers flush with the outer core
       edges, 10 um halo on their inner sides, channel 349 um.
     - floorplan check in CI (pin sides and order, keep-outs)
   * - R9
     - Lanes not ready for 2,400 BX while an idle region advances its
       watermark to 2,500 and another holds a record at 100: the half-range
       compare reads the watermark as older and a later record overtakes.
     - minor
     - No region opens a bin more than 1024 BX past the framer's input
       watermark (the hold limit ``rec_hold_ts``, see M4). Bins keep their
       timestamp's upper bits.
     - merge protocol model with hold and wrap, testbench run with lanes
       not ready for over 2,048 BX
   * - R10
     - A flush with one free bit cannot fit the 2-bit end marker.
     - minor
     - That bit is set and the whole next block is padding. Every item has
       an even length, so from the record link only even positions occur.
     - testbench run ``test=flush`` (end markers at every even bit position
       of a block). The odd case is not tested, since the record link cannot
       produce it.
   * - S1
     - Hits held at the drain ports while ``RUN`` is 0 for 3,000 BX are
       taken after ``RUN`` is set and read modulo 4096 as 1,112 BX in the
       future. They block bins and are sent 4,096 BX late.
     - serious
     - While ``RUN`` is 0 the drain ports take and discard hits.
       ``drain_ready`` stays 1 while ``RUN`` is 0, and falls only in reset
       or while the port's buffer is full.
     - testbench run ``test=run_edges`` (hits offered while ``RUN`` is 0
       for 3,000 BX)
   * - S2
     - Nothing aligns the BX count with the matrix's timestamps: after a
       core reset alone the block counts from 0 while the matrix goes on, and
       hits look future or late for good.
     - serious
     - The matrix's counter must be cleared with ``rst_n`` and advanced by
       the same strobe, the first strobe after release taking both from 0
       to 1. This is an integration rule, stated in the interface note.
     - testbench reset runs, whose matrix model clears its counter with
       ``rst_n``
   * - S3
     - A core reset asserted on the edge at which the divider rises cuts the
       ``axi_aclk`` high pulse to about 2 ns.
     - serious
     - The divider is cleared synchronously through its D input and has no
       active reset pin.
     - structure of ``rop_clock_divider``, pulse-width check in sign-off
       timing
   * - S4
     - ``IDLE`` set while a hit is still in a drain buffer after ``RUN``
       falls: ``LANE_EN`` = 0 is accepted, the record can never leave and
       ``LANE_EN`` and ``RUN`` lock up.
     - serious
     - Each partition reports ``rec_empty`` from drain buffers to its node.
       ``IDLE`` needs ``RUN`` = 0 to have reached every partition and the
       empty status to have come back.
     - testbench run ``test=run_edges`` (``LANE_EN`` written just after
       ``RUN`` is cleared)
   * - S5
     - A lane stall of over 4,096 BX: a hit stored during the stall is read
       4,096 BX late and mixed with hits of the same 12-bit timestamp.
     - serious
     - A region 1024 BX or more behind drops every hit as overflow, and its
       lag is counted exactly, not modulo 4096, up to 61,440 BX. Past that it
       drops every hit until a core reset.
     - testbench run ``test=long_stall`` (lanes not ready for 5,000 BX,
       each hit's true crossing checked), which fails on the writer
       without the exact lag
   * - S6
     - An AXI access accepted before a core reset waits for a response that
       the reset has erased, and the bus hangs.
     - serious
     - The AXI interface state survives ``rst_n``. An accepted, unanswered
       access gets SLVERR after the reset and has no effect.
     - testbench run ``test=resets`` (a core reset alone in each cycle of
       a write and of a read)
   * - M1
     - Merge model: A holds ts 1, B holds ts 0 and B's watermark is 1. Read
       literally, the watermark rule lets A's record go first.
     - serious
     - With records at both inputs the heads are compared. The other input's
       watermark counts only while it holds no record.
     - merge model counterexample 1, rebuilt by ``make model``
   * - M2
     - Merge model: without the hold below held records the node's watermark
       reads 0 while a record of ts 0 sits in its output register.
     - serious
     - The watermark is held one below every record that the node holds,
       and leaves reset at 4095.
     - merge model counterexample 2
   * - M3
     - Merge model at 3-bit timestamps: a lag limit of half the range makes
       the compare ambiguous.
     - serious
     - The hold limit keeps every value within 1024 BX of the watermark, well
       inside the 2048 BX half range.
     - merge model counterexample 3
   * - M4
     - Merge model: the plan's hold after 64 cycles without taking a record
       bounds nothing while the framer still takes a record now and then. An
       idle region's watermark runs ahead of a busy region's records past
       the half range.
     - serious
     - The 1-bit ``rec_hold`` is replaced by a 12-bit hold limit, the
       framer's input watermark plus 1024. No region opens a bin newer than
       the limit.
     - merge model counterexample 4, testbench run with lanes not ready for
       over 2,048 BX
   * - M5
     - Merge model: with a hold bit for all regions, a region behind the
       others cannot open the bin that another region's record waits for,
       and the tree stops.
     - serious
     - The hold limit stops only regions that have reached it. A region
       behind it can always open its next bin.
     - merge model counterexample 5
   * - L1
     - Layout: the band at the architecture's 350 um overflows global routing
       by 16,985 gcell edges, all along the band.
     - serious
     - Band of 600 um, lane pins at each FIFO's outer end over a channel
       without rows, band straps regrouped clear of the partitions' pin
       channels. The top's band area is not capped.
     - run records "Top band congestion" and "Top clock tree and route to
       GDS", global route overflow 0
   * - L2
     - Layout: with the divider placed like any top flop, its tap on the
       trunk's centre loads the west half of the H-tree, and the partitions'
       clock pins differ by 0.35 ns between the halves.
     - serious
     - The divider and clock mux are fixed at the west end and the tap
       stands beside the divider on the trunk's first net.
     - run record "Top clock tree and route to GDS", own clock tree check on flat timing
   * - C1
     - Closure: the top's scan segment stands between the ``scan_in`` ports
       and ``u_part0``, so eight pins of the hardened block differ from the
       RTL, and the top's ``equiv`` and ``rtl`` checks cannot pass.
     - serious
     - The top's segment follows ``u_part3`` and runs west to the
       ``scan_out`` ports. No chain ends on a synchronizer, the ``clk_axi``
       divider or an AXI register.
     - sign-off ``equiv`` and ``rtl`` at the top, ``make scan``, floorplan
       check, run record "Top scan order and clock skew"
   * - C2
     - Closure: on the top's first ECO layout at ``0388a52`` sign-off reads
       three AXI-to-count paths 0.62 ns slower than the flow, so the layout
       needs a sign-off run to build.
     - serious
     - The flow keeps the technology LEF's via resistances and reads
       parasitics scaled for each corner as sign-off does. The ECO round on
       sign-off's parasitics is gone.
     - run record "Extraction against sign-off's"
   * - C3
     - Closure: skew across both levels is 0.514 ns against 0.6 ns on the
       layout of ``0388a52`` (0.500 ns at ``c2383fa``), because the top's
       inner quarter trees arrive later than the partitions.
     - moderate
     - None kept. Bringing the inner quarters back moved the top's mean
       arrival earlier and broke the drain inputs' hold at the partitions.
     - run record "Top scan order and clock skew", ``make clock-tree``
   * - C4
     - Closure: three mutants survive every bench run.
     - moderate
     - Directed run ``test=boundaries`` (STATUS at the end of a run, resets
       in lane transfers, region 1 alone). The three still survive, for the
       reasons given in the README.
     - sign-off ``mutants``
   * - C5
     - Closure: the ``lag`` run assumes three bounds that no document
       states.
     - minor
     - The bounds are stated with their derivations in the interface and
       the plan, and the bench checks each.
     - ``make bench-bounds-bad-fails``
   * - C6
     - Closure: the planned sizes restate the requirements' estimates,
       while synthesis gives 21,332 and 19,276 logic cells.
     - minor
     - The plan gives the synthesized sizes by unit for both levels.
     - ``make unit-sizes``, sign-off ``size``
   * - C7
     - Closure: the partition's outline is fixed by the floorplan alone and
       no limit holds it.
     - minor
     - The outline joins the limits as a goal on ``die_area_um2`` of at
       most 1,736,400 um2.
     - sign-off ``goals``
   * - D1
     - Release: on a slower machine the top's sign-off stopped two of the
       kit's extra DRC decks at the 180-minute time-out, and ``make
       signoff`` of a clean checkout failed while every figure matched.
     - serious
     - The top's sign-off configuration sets ``patience = 3``, which
       triples every time-out, from the deck times of both runs. The deck,
       the checked GDS and the rule set are unchanged.
     - release run of 1.0.1 with each deck's time (run record "Release
       1.0.1")
   * - D2
     - Hand-off: a partition output path that meets its standalone file
       with less slack than its common clock path credit, and a top path
       that meets the same budget exactly, miss together by the difference
       (up to 0.083 ns at the slow corner).
     - serious
     - The standalone files leave the credit out and count every delay
       from the reference register's own arrival. The comparison holds each
       figure between the budget without credit and the source plus credit
       plus 1 ps, and the partition is timed alone under each file.
     - ``make standalone-compare standalone-compare-bad-fails
       standalone-timing standalone-timing-bad-fails``
   * - D3
     - Verification: the five counterexamples of the merge protocol model
       were never run on the RTL as tests.
     - moderate
     - A testbench of the merge node alone runs one directed case for each,
       from the stimulus in the model notes, and each case fails once with
       the rule that its counterexample led to taken out of a copy of the
       node.
     - ``make merge-node merge-node-bad-fails``, also in CI
   * - D4
     - Release: the release bars of 1.0 ran on another checkout's build,
       not in the release folder.
     - moderate
     - The release run runs ``signoff run --release`` at both levels in the
       release folder itself, beside ``make signoff``.
     - release run of 1.0.1 (run record "Release 1.0.1")
   * - D5
     - Documents: the README named a tag that the repository does not hold.
     - minor
     - A release is named by its commit.
     - README
   * - E1
     - Power: release 1.0.1 drew 144.82 mW on the workload, and no table
       said which unit and which class of cell drew it.
     - moderate
     - A script splits each level's sign-off power by unit and class, gives
       clock gating by unit, the free register banks and the top's hold
       buffers by path, and fails on an instance that no rule places.
     - ``make power-units power-units-bad-fails``, run record "Clock
       gating"
   * - E2
     - Power: registers that hold their value in most cycles drew 14.87 of
       the partition's 25.61 mW and 22.76 of the top's own 42.38 mW, with
       52.8% and 0% of them behind a clock gate.
     - serious
     - Each such bank loads on a gated clock whose enable is the handshake
       that loaded it, with no hold path in its data; gates take
       ``scan_en`` as test enable. 92.9% and 79.8% of the registers are
       gated, and the partition draws 11.18 mW, the top with its
       partitions 67.81 mW.
     - sign-off ``bench``, ``coverage``, ``mutants``, ``gatesim``,
       ``equiv``, ``goals`` at both levels, ``make scan``; two surviving
       mutants in signoff/pending
   * - E3
     - Power: the lane buffers' read enable was on in every cycle with the
       memory enabled, 5.50 mW of SRAM power.
     - moderate
     - The read enable is driven only for a read. The lane SRAMs draw
       1.63 mW. No read of an empty region bin was found.
     - testbench at the top (every test), run record "Clock gating"
   * - E4
     - Clock: under one tree for each quarter, the top's gated registers
       were clocked 0.6 to 0.8 ns after its free ones, and the skew across
       both levels read 1.333 ns against 0.6 ns.
     - serious
     - Each quarter with gates and the AXI clock feed a free and a gated
       branch, built and padded apart. Skew 0.462 ns slow, 0.403 ns fast.
       The top's hold buffers rose from 5,175 to 8,154 cells, with their
       cause not traced, and are open.
     - ``make clock-tree flat-timing port-budgets``, run record "Clock
       gating"
   * - E5
     - Verification: the merge node testbench had no random traffic and
       did not check the node's ``empty`` output.
     - moderate
     - A seeded random run of 6,003 records with backpressure and wrap, and
       checks of ``empty`` and the edge of each load; each new check fails
       once on a patched copy of the node.
     - ``make merge-node merge-node-bad-fails``, also in CI
   * - E6
     - Hand-off: the hand-off carried the first budget files, under which
       the final layout fails hold at 684 ports at the fast corner.
     - serious
     - ``make handoff`` carries the current files only. The first budget
       files stay in the repository, marked as superseded.
     - ``make handoff``, integration notes, section Standalone constraints
   * - E7
     - Verification: the bad case of the four-state check was a copy of the
       drain port without the new ``scan_en`` port, so it failed to compile
       and the check was not seen to fail on it.
     - minor
     - The bad case is written again from the gated drain port and fails
       with 627 unknown values.
     - ``make xcheck-bad-fails``, also in CI
   * - E8
     - Release: the recorded figures were those of release 1.0.1, so a
       release run of the gated layout would fail ``record`` at both
       levels, and sign-off refuses ``--record`` in a release run.
     - moderate
     - The figures were recorded by a run of our own on the same design
       and layout before the release commit, and the release run's
       ``record`` check compared with them and passed. A run with
       ``--record`` in the release checkout afterwards left the file
       unchanged.
     - release run of 1.1 (run record "Release 1.1")
   * - F1
     - Layout: the top held 8,154 hold buffers (5,175 in 1.0.1), 3,481 of
       them on paths into gated registers, with their cause not traced.
     - moderate
     - Traced on 25 paths and by group: the paths into gated registers meet
       hold without their buffers, and the buffers came from hold repair on
       the placement estimate of the clock trunk, from padding past the
       repair's margin and from scan links into gated registers. Hold is
       now repaired from the global route on and to the margin alone, the
       trees behind each clock gate are built without the buffer spacing,
       the gated branches lost their lag and the top's chains run from the
       latest clock group to the earliest. 2,615 hold and delay cells
       remain, 507 of them into gated registers.
     - ``make hold-paths power-units``, run record "Hold buffers of the
       top"
   * - F2
     - Layout: the clock-gated partition filled 50.22% of its 262 rows,
       against the specification's 53%.
     - moderate
     - 249 rows sized from the gated netlist with the growth that 1.1's
       layout showed. 52.73%, and the check holds 52.5 to 53.5% and fails
       on a core a tenth smaller and a tenth larger. The top's band keeps
       its height and moves up.
     - ``make utilization utilization-bad-fails``, sign-off ``goals``
       (die area at most 1,650,878 um2), run record "Partition outline at
       53% and its reset tree"
   * - F3
     - Layout: the partition's reset net was left to the repairs, 20
       levels of small buffers, with 2.19 ns of recovery slack at the slow
       corner.
     - minor
     - A tree of four levels built by location after placement and kept
       from the repairs. Recovery slack 5.82 ns slow, removal 0.51 ns fast.
       The router warns of coupling on one of its nets, which sign-off does
       not time, and that is open.
     - ``make reset-net``, sign-off ``slack``
   * - F4
     - Timing: the port budgets kept 0.009 ns on ``drain_ready`` in shift,
       and the skew across both levels was 0.462 ns.
     - moderate
     - The changes of F1 leave least margins of 0.056 ns (maximum,
       ``rec_ts``) and 0.137 ns (minimum), and a skew of 0.317 ns slow and
       0.310 ns fast. The enables of the first merge level's clock gates,
       which start at a partition's ``rec_ts`` and pass the node's compare,
       are the tightest paths, so the global route's repair keeps a setup
       margin.
     - ``make port-budgets clock-tree flat-timing``
   * - F5
     - Verification: a top mutant holding bit 2 of a late count in the
       return stage survived, since no test read that count with the bit
       set.
     - minor
     - A register block testbench reads every overflow and late count
       over AXI4-Lite with each bit at 1 and at 0, and a moving count
       within its bound, and fails on the mutant. Sign-off's mutant check
       runs the locked bench, so the row stays in signoff/pending.
     - ``make registers registers-bad-fails``, also in CI
   * - F6
     - Verification: region 1's next-timestamp register loaded in every
       cycle survived and was argued equivalent. With region 1 behind and
       WINDOW raised while the partition is empty, its watermark runs one
       BX ahead, and a hit at that timestamp leaves in a record behind the
       watermark.
     - moderate
     - No change to the design, whose register holds the watermark back.
       A partition testbench builds the case from legal inputs and checks
       every record against the watermarks shown before it. It fails on
       the mutant. The equivalence checker also found the mutant not
       equal, with inputs outside the interface.
     - ``make watermark watermark-bad-fails``, also in CI
   * - F7
     - Verification: the framer's empty flag without the lane register term
       survived and is argued equivalent.
     - minor
     - The equivalence checker, comparing from reset at the top's ports,
       found no relation between the registers and gave no verdict within
       its budget (1,083 s of 3,600 s). The survivor stays listed.
     - ``make mutant-equivalence-top MUTANT_BUDGET_S=3600``
   * - F8
     - Release: the work of F1 to F7 was signed off on a development build,
       and the recorded figures had to match the layout that a clean
       checkout builds.
     - moderate
     - The release run of 1.2 rebuilt both levels from a clean clone with
       an empty build folder. Its DEF files and GDS layouts equal those
       of the build on which the figures were recorded, and sign-off, its
       ``--release`` bars and every own check passed on it.
     - release run of 1.2 (run record "Release 1.2")
   * - G1
     - Release 1.3, change after the base layers are fixed: release 1.2 had
       no spare cells, so no change could go in on the metal layers alone.
     - serious
     - Spare cells at both levels, about 1% of each level's cells (256 in
       the partition, 347 in the top), of the types a small change needs,
       in fixed clusters on a grid, beside the drain-side writers, the
       counters and the south ports, each input tied through a tie cell of
       its cluster, each output open, out of the chains and the repairs.
     - floorplan check (``make check-partition check-top``), ``make
       spare-report``, specification section Spare cells
   * - G2
     - Reset: a net of the partition's reset tree (``reset_tree_15814``,
       1,121 um, 22% of its capacitance to neighbours) could be moved by
       0.63 of the supply by switching neighbours, ahead of reset pins.
     - moderate
     - Groups of four above the leaves, repeaters on every load farther
       than 200 um from its buffer, the next track free beside the nets
       above the leaves. The longest reset net is 461 um and the warning
       is gone from every stage of the partition.
     - partition stage logs, ``make reset-net`` (run record "Spare cells,
       the 1.3 base and the saturating counters as an ECO")
   * - G3
     - Function: a wrapped drop count reads a heavy loss as a light one.
     - moderate
     - ``OVF[k]`` and ``LATE[k]`` saturate at 65535, first in the
       interface, then in the model and the bench. The bench drives every
       counter of ``u_part0`` past 65,535 drops with exact reads at 65534.
       Counters that wrap, stop at 65534, read 65535 early or saturate on a
       wrong bit fail it.
     - bench runs ``drops`` and ``lag`` with ``+saturation``, ``make
       saturation-bench saturation-bad-fails`` (also in CI)
   * - G4
     - ECO: the change must go in on Metal1 to Metal5 alone, from spare
       cells, with nothing added, removed, moved or resized.
     - serious
     - A scripted stage on the base's finished partition rewires 24 spare
       cells into the four gate enables and routes the 108 changed nets
       again. It stops on any cell change and reports any fault that would
       need the base layers.
     - at ``aca9dad``: ``make eco-partition``, sign-off ``frozen`` and
       goals, ``make metal-only-partition metal-only-top
       metal-only-bad-fails``
   * - G5
     - ECO: the routed netlist must equal the new RTL and differ from the
       old one.
     - moderate
     - The equivalence checker proves the ECO's netlist equal to the
       patched RTL. Against the base's RTL it localizes the difference at
       the four gate enables but gives no verdict, since a run that shows
       it needs 65,535 drops. That check stays open.
     - at ``aca9dad``: ``make equivalence-eco
       equivalence-eco-base-differs``
   * - G6
     - Timing: the base's partition moved the top's hold repair. Its hold
       and delay cells rose from 2,615 to 3,162.
     - minor
     - None that holds: drain port buffers of less drive, no shift timing
       on the drain inputs and smaller repair margins were tried. The
       drain paths sit at the repair margin, and the cells change no
       sign-off figure. Open.
     - run record "Spare cells, the 1.3 base and the saturating counters as
       an ECO", section Hold cells of the top
   * - H1
     - Function: a hit 2,100 BX old, offered when ``rd_ts`` is 2,606, is
       read by the half-range compare as newer than ``rd_ts``. It is stored,
       blocks its bin for fresh hits (``OVF[2]`` 42) and leaves 4,096 BX
       after its crossing. In regions 2,049 to 4,095 BX behind, fresh hits
       read as older and are counted as late (``LATE`` 515 to 581 in every
       region).
     - serious
     - The writer takes each hit's age at the grant and compares it with the
       exact lag, so a hit is late exactly when its crossing lies before
       ``rd_ts``. Ages of 4080 and more are hits newer than the count, and a
       region 4,096 BX or more behind has no late hits. Hits must be taken
       within 4,064 BX of their crossing (interface, section Timestamps and
       the BX count). The change takes 240 cells in the partition's
       synthesis, 24 of them registers, more than its spare cells give, so
       the layout was built anew.
     - bench runs ``late_old_hit``, ``late_far_behind`` and ``long_stall``,
       ``make late-bench late-bad-fails`` (also in CI)
   * - H2
     - Timing: every mode held ``scan_en`` constant, so no path from the
       port to a scan flop's enable or a clock gate's test enable was timed
       at either level, and the partition's budget for it was checked
       nowhere.
     - moderate
     - The shift mode leaves ``scan_en`` free with ``test_mode`` at 1, at
       both levels. The partition's shift budget for it is set from flat
       timing by the rebudget rule (12.85 / 0.40 ns).
     - sign-off ``timing`` (shift mode at both corners), ``make flat-timing
       port-budgets``
   * - H3
     - Check: ``make port-budgets`` failed only on a negative margin, while
       the targets ask for 0.05 ns to spare.
     - minor
     - The check fails on any margin below 0.05 ns. A bad case budgets the
       drain inputs 0.019 ns over their latest arrival.
     - ``make port-budgets port-budgets-bad-fails``
