Spare cells, the 1.3 base and the saturating counters as an ECO
===============================================================

Release 1.3 makes the drop counters saturate at 65535. The change goes in
on the metal layers alone, on a base that carries spare cells. This record
covers the base (spare cells at both levels, the partition's reset tree
mended), its sign-off, and the ECO on the base's finished partition with
its checks. The release run itself is not part of it.

The base is commit ``5f3737c``. Its rtl/ and tb/ are those of release 1.2
(``c9fd8e1``): ``git diff c9fd8e1 5f3737c -- rtl tb`` is empty. The ECO's
RTL is the patch in eco/ applied to a copy of rtl/, and its bench is tb/ of
the later commits, whose diff against ``c9fd8e1`` only adds lines.

Spare cells
-----------

The set, its types, places and reasons are in the specification, section
Spare cells. The flow places the clusters at the floorplan stage, fixed,
before any other cell, so the placer works around them. The floorplan check
holds the planned count, every input on a tie net of its own cluster, every
output open, no spare in a chain and none inside a macro's halo.

.. list-table:: Spare set of the base (``make spare-report``, ``make utilization``)
   :header-rows: 1

   * - level
     - spare cells
     - tie cells
     - clusters
     - area, share of the core
   * - partition
     - 256 (1.0% of 25,770 cells)
     - 91
     - 21
     - 3,649 um2 with the ties, 0.22%
   * - top
     - 347 (1.1% of 31,528)
     - 116
     - 33
     - not capped

Sign-off's power counts the spares with their ties: 0.040 uW of leakage in
the partition and 0.055 uW in the top on the workload at the typical corner
(``make power-units``, class ``spare``).

The first layout named each tie net after its tie cell. Sign-off's netlist
reader refused the netlist (``Cannot add cell \spare_tie_channel_0_0
because a signal with the same name was already created``), and every
netlist check of the first base sign-off failed. The nets are now
``spare_low_*`` (``7fe5f9e``).

A spare flop's clock pin is tied, so the flow's rules, the clock tree check
and the scan check each met it as a register without a clock or off the
chains. Each leaves the spare flops out by name and says how many (57 at
both levels together).

Reset tree coupling
-------------------

In release 1.2 the router's repair in the partition's ECO round warned
that switching neighbours could move ``reset_tree_15814`` by 0.63 of the
supply, ahead of reset pins, and named stronger drivers, buffers or space
for the wires as the cure (its message is in tools/README.rst).

``reset_tree_15814`` was a net of the tree's second level: a ``buf_4``
driving eight leaf buffers over 1,121 um of wire (20 Metal4 and 19 Metal5
segments, the rest on Metal2 and Metal3). Its extracted capacitance was
110.5 fF, of which 24.0 fF (22%) coupled to other nets. The largest
aggressors were ``scan_in[4]`` (4.71 fF, mostly across layers, with 4.3 um
of parallel run two tracks away on Metal4), ``cfg_mask[7]`` (2.86 fF),
``_09036_`` (2.70 fF, 8.4 um on Metal4 and 5.2 um on Metal5 two tracks
away) and ``_05825_`` (2.55 fF, 60.4 um on Metal4 two tracks away). The
placement, clock tree and route stages warned on four to seven such nets,
the longest of the tree: up to 1,247 um above the leaves and 709 um at the
leaves. The cause is the length. Each level's group of eight lay across a
quarter or half of the block, so the nets ran a millimetre past many
aggressors, and the tree was kept from the repairs, which would otherwise
have buffered them.

The trials, each a partition run from placement to the ECO round:

.. list-table::
   :header-rows: 1

   * - change
     - warnings at the ECO round
     - result
   * - stronger buffers above the leaves (``buf_8``, ``buf_16``)
     - 3 nets, 0.68
     - the root net of 1.1 mm warned instead
   * - double width and spacing above the leaves
     - 2 nets, 0.65
     - coupling across layers stayed
   * - the repairs free to mend the tree
     - none
     - the repairs rebuilt it into chains of up to 23 buffers
   * - repeaters every 300 um above the leaves
     - 2 nets, 0.64
     - star nets of eight loads stayed long
   * - repeaters every 250 um at every level
     - none
     - a later change of the spare set brought one back (0.63)
   * - groups of four above the leaves, repeaters every 200 um at every
       level, the next track free beside the nets above the leaves
     - none, at no stage
     - kept

The tree now has 12 buffer levels at most, with 30 repeaters, and its
longest net is 461 um. The warning is gone from every stage log of the
partition, and the top's logs never had it. ``make reset-net`` on the base:
865 reset pins, recovery slack +5.222 ns (slow) and +6.905 ns (fast),
removal slack +1.671 ns (slow) and +0.688 ns (fast), against +5.810,
+7.189, +1.315 and +0.513 ns in release 1.2.

The change request
------------------

The interface says first that ``OVF[k]`` and ``LATE[k]`` saturate at 65535
and that every count below is exact, then the model and the bench follow.
Two runs check it, each behind the plusarg ``+saturation`` that only the
ECO's configurations give, after the run's normal end:

* The drops run holds lane 0 stopped, so that the framer's watermark and
  with it every region's bins stay put, and then sends every region's hits
  to a bin that can only overflow, one per cycle in all eight regions side
  by side. Each ``OVF[k]`` is read at 65534, at 65535 after one more drop
  and again after 40 more (70,032 cycles).
* The lag run sends every region hits 60 BX old, late in every reading, one
  per cycle, and reads each ``LATE[k]`` at 65534, 65535 and after 65,635
  drops (66,778 cycles).

The bench's runs then take 52 s in all, against the 40 s that sign-off
asks for, and the two runs 17 and 15 s of it. Five faulty counters on top of
the ECO's patch fail them (``make saturation-bad-fails``, in CI): one that
stops at 65534, one that still wraps, one that reads 65535 from 65529 drops
on, one whose region 1 full detect has bit 6 inverted (a mutant that
survived sign-off's draw on an earlier bench) and one whose ``u_part1``
region 1 late count never saturates (another such survivor, drawn at the
top). The resets run now fills every bin after its power-up and reads a
late count with bit 2 set in every region, which catches the top's
surviving mutant of release 1.2 in the return stage.

The ECO
-------

Synthesis of the patched RTL (``make synth-partition-eco``) gives 18,729
cells against the base's 18,715 (+14), 17,667 logic cells against 17,670.
The cones of the four counters' gate enables grow from 10 to 67 cells
there, since synthesis shares the all-ones terms with the counters' carry
logic.

The ECO script (``eco/rop_drop_counters_saturate.tcl``) reads the base's
finished database and parasitics. Each count's clock gate is enabled by
``nand2b(A_N = drop, B = reset)``, and the script gives its ``A_N`` the
drop and not full instead: four NAND4 over the count's bits, an OR4 of
them and an AND2 with the drop. It takes the free spares of the
``counters`` clusters nearest the gate, 24 in all (16 NAND4, 4 OR4, 4
AND2), rewires 108 nets and routes them again. Six tie cells lost their
last load to the used spares and stay in place. The stage takes 9 s.

.. code-block:: text

    ECO: overflow count of region 0 gated by spare_counters_0_19 and spare_counters_0_20
    6_final: setup_wns_slow_ns 0.242, ... hold_wns_fast_ns 0.100, cells 25772, ...

The router's antenna check and DRC check found no violation after the
route.

Before the ECO the flow read +0.254 ns of setup and +0.099 ns of hold. No
timing fix was needed.

.. list-table:: Metal-only and equivalence checks on the ECO
   :header-rows: 1

   * - check
     - result
   * - ``make metal-only-partition``
     - 91,165 components equal in name, master, status, place and
       orientation; flat GDS XOR empty on 10 layers below Metal1 (Cont
       3,576,648 shapes each side)
   * - ``make metal-only-top``
     - 263,986 components equal; XOR empty on the same 10 layers of the
       assembled top (Cont 20,848,537 shapes)
   * - ``make metal-only-bad-fails``
     - a DEF with an inverter added and one with a cell moved each fail
       both checks
   * - sign-off ``frozen`` (partition)
     - 8 of 8 items; cells added, removed, moved and resized 0, 109 nets
       rerouted
   * - ``make equivalence-eco``
     - equivalent (exit 0): the ECO's routed netlist against the patched
       RTL, ``scan_en`` held at 0, scan outputs left out
   * - ``make equivalence-eco-base-differs``
     - no answer (exit 2), not the "not equal" that it must give
   * - sign-off ``equiv`` and ``rtl`` (partition)
     - pass against the patched RTL's synthesis and the patched RTL

The same job against the base's RTL localized the difference at the four
counters' gate enables, with the new spares as suspects, but found no run
that shows it. A run that shows it needs 65,535 drops into one counter, far
beyond the checker's search, and registers paired by name are refused for
these netlists. That check stays open.

Sign-off of the base
--------------------

A clone at ``5f3737c`` with the base's layouts (build of this work, DEF
SHA-256 ``ff69cc05...`` for the partition and ``b19226e4...`` for the
top) ran ``signoff run --record`` at each level, each with its own
``--out``.

.. code-block:: text

    SIGNOFF PASS rop_partition: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The first run of the top failed ``lvs`` (``nothing shows that this macro
is clean``), because it started before the partition's run had passed. It
was stopped and run again whole once the partition's run stood. The own
checks ran in the same clone with the base's layouts and RTL, the clock tree
and scan checks at ``73cbf82``, which leaves the spare flops out of them.
All passed, and every bad case failed.

Sign-off and checks of the ECO
------------------------------

On the build of this work, with the bench of ``5f0120e`` and the ECO's
configurations:

.. code-block:: text

    SIGNOFF PASS rop_partition_eco: 31 passed; not applicable: levels, faults, record
    rop_top_eco, every group but the decks: 27 passed, levels failed (the partition's run was
      still going when it looked), drc and lvs not run
    rop_top_eco, levels and power again once the partition had passed: both passed, 66.67 mW
    rop_top_eco, the decks alone: lvs passed (11 of 11 items); drc had not ended at this record

From the partition's report (``report.json`` of the ECO's run):

.. code-block:: text

    frozen  base_layers     0 changes
    frozen  placement       0 changes
    frozen  clock_tree      0 changes
    frozen  layer/TopMetal1 0 changes
    rtl     registers       5689 of 5689 registers' next states proved equal to the RTL
    rtl     macros          624 of 624 macro inputs proved equal to the RTL
    slack   setup/func/slow_1p08V_125C  0.58731 ns, drain_valid[0] to g_drain[0].u_drain.u_tail_gate.u_cell/GATE

The ECO's sign-off drew 30 mutants over all modules and 20 more in control
logic at each level. At the partition 30 and 19 were caught (100% and 95%),
the survivor being region 1's next-timestamp register, which the watermark
testbench catches. The writer bin gate's reset term, a survivor of releases
1.1 and 1.2, is caught by the resets run, whose new round fills every bin
after the power-up. At the top 29 and 20 were caught (96.7% and 100%), the
survivor being the framer's empty flag. The return stage's count bit 2,
another survivor of 1.2, is caught by the same round.

The top's LVS passed on the ECO's layout in a run of the decks alone. Its
DRC had not ended when this record was written. The top's DEF is the
base's, whose DRC passed, and the partition's GDS passed its own DRC and
LVS as the ECO.

Rebuilt from a clean clone
--------------------------

``make all THREADS=4`` in a clean clone at ``5f0120e`` with an empty build
folder rebuilt the base at both levels and applied the ECO stage in 2 min 6
s. Its DEF files equal those of this work's build in all four folders
(SHA-256 ``ff69cc05...`` base partition, ``b19226e4...`` base top and ECO
top, ``f91cfb29...`` ECO partition), and KLayout's ``strmcmp`` finds the
GDS layouts of the base partition, the ECO partition and the assembled ECO
top equal. CI passed at ``5f0120e`` on a clean clone with an empty
``HOME`` (22 steps, 1,106 s, beside sign-off runs).

Release 1.2 against the 1.3 base and the ECO
--------------------------------------------

Each figure of 1.2 comes from its release run (run record "Release 1.2").
Those of the base and the ECO come from the runs above, the cells by class
from ``make power-units`` on the base's sign-off runs (the ECO has the same
cells).

.. list-table:: Release 1.2 (``c9fd8e1``), the 1.3 base (``5f3737c``) and the 1.3 ECO (``5f0120e``)
   :header-rows: 1

   * - figure
     - source
     - 1.2
     - 1.3 base
     - 1.3 ECO
   * - partition cells by class, fill left out
     - ``make power-units``
     - clock 1,836, registers 5,697, logic 11,699, repair 3,915, hold and
       delay 1,199, port buffers 610, antenna 77, tie 514, SRAM 2
     - clock 1,779, registers 5,697, logic 11,712 (the reset tree's 188
       buffers included), repair 3,886, hold and delay 1,187, port buffers
       593, antenna 55, tie 514, SRAM 2, spare 347 (256 spares, 91 ties)
     - the same; 24 spares used, 232 left
   * - top cells by class, fill left out
     - ``make power-units``
     - clock 1,195, registers 4,484, logic 10,661, repair 5,368, hold and
       delay 2,615, port buffers 2,111, antenna 3,165, tie 825, SRAM 4,
       partitions 4
     - clock 1,171, registers 4,484, logic 10,733, repair 5,423, hold and
       delay 3,162, port buffers 2,111, antenna 3,156, tie 825, SRAM 4,
       partitions 4, spare 463 (347 spares, 116 ties)
     - the same; no spare used
   * - partition utilization, spares counted
     - ``make utilization``
     - 52.73%
     - 52.88%, spares and ties 0.22%
     - 52.88%
   * - power on the workload, func, typical
     - sign-off ``power``
     - 11.23 mW partition, 67.34 mW top
     - 10.97 mW, 66.65 mW
     - 10.98 mW, 66.67 mW
   * - setup slack, worst mode and corner
     - sign-off ``slack``
     - +0.627 ns partition, +0.169 ns top (estimate)
     - +0.588 ns, +0.236 ns (estimate)
     - +0.587 ns, +0.235 ns (estimate)
   * - hold slack, worst mode and corner
     - sign-off ``slack``
     - +0.093 ns partition, +0.092 ns top (estimate)
     - +0.099 ns, +0.055 ns (estimate)
     - +0.098 ns, +0.055 ns (estimate)
   * - flat timing at every instance's ports
     - ``make flat-timing``
     - setup +0.956 ns, hold +0.270 ns
     - setup +0.754 ns, hold +0.259 ns
     - setup +0.754 ns, hold +0.269 ns
   * - clock insertion, slow
     - ``make clock-tree``
     - 3.252 ns
     - 3.308 ns
     - 3.309 ns
   * - skew across both levels, slow and fast
     - ``make clock-tree``
     - 0.317 ns, 0.310 ns
     - 0.294 ns, 0.302 ns
     - 0.295 ns, 0.302 ns
   * - least port budget margins, maximum and minimum
     - ``make port-budgets``
     - 0.056 ns, 0.137 ns
     - 0.252 ns, 0.127 ns
     - 0.252 ns, 0.126 ns
   * - partition alone under the standalone files
     - ``make standalone-timing``
     - least setup +0.596 ns, hold +0.083 ns
     - +0.553 ns, +0.081 ns
     - +0.552 ns, +0.081 ns
   * - reset tree, recovery and removal slack
     - ``make reset-net``
     - 4 levels; +5.810 / +7.189 ns, +1.315 / +0.513 ns
     - 12 levels; +5.222 / +6.905 ns, +1.671 / +0.688 ns
     - 12 levels; +5.216 / +6.903 ns, +1.677 / +0.689 ns
   * - IR drop, VDD and VSS
     - sign-off ``ir``
     - partition 0.041%, 0.037%; top 0.111%, 0.095% (estimate)
     - partition 0.039%, 0.038%; top 0.107%, 0.091% (estimate)
     - the same
   * - mutants caught, all and control
     - sign-off ``mutants``
     - partition 100% and 90%, top 93.3% and 100%
     - partition 100% and 90%, top 93.3% and 100%
     - partition 100% and 95%, top 96.7% and 100%
   * - coverage, lines and branches
     - sign-off ``coverage``
     - partition 99.57%, 99.33%; top 99.53%, 99.35%
     - the same
     - the same
   * - latency, throughput, scan
     - own checks, bench
     - 9 cycles, 2.0003 hits per cycle, 27,800 bits
     - the same
     - the same

Hold cells of the top
---------------------

The base's top holds 3,162 hold and delay cells against 2,615 in release
1.2, 21% more where release 1.3 allows 5%. The partition's 1,187 (1,199 in
1.2) meet it. Traced forward to what they feed (DEF of the final layout):

.. list-table::
   :header-rows: 1

   * - cells feed
     - 1.2
     - 1.3 base
   * - partition ``drain_hit`` pins
     - 1,179
     - 1,576
   * - partition ``drain_valid`` pins
     - 19
     - 53
   * - top output ports
     - 291
     - 423
   * - top flop data pins
     - 535
     - 508
   * - everything else
     - 591
     - 602

Each drain input is a port, a buffer in the north strip and a partition
pin, and the flow repairs its hold against the partition's budget view at a
margin of 0.1 ns. The budget view's hold requirement at the drain pins is
the partition's mean register clock arrival at the fast corner less the
budget, and the spare cells and the new reset tree moved that arrival from
0.5588 to 0.5635 ns, so the requirement rose from 0.30875 to 0.31352 ns.
The drain paths' slack before repair lies within about 10 ps of the margin
(0.040 to 0.091 ns at the clock tree stage on three samples), so a few
picoseconds move hundreds of them under it. In sign-off's view, with the
partition's real timing views, they keep +0.26 ns or more of hold slack
(flat timing).

Attempts, each a top run from the floorplan on the base partition's views:

.. list-table::
   :header-rows: 1

   * - change
     - hold and delay cells
     - timing in the flow
   * - none (the base)
     - 3,162
     - setup +0.113, hold +0.014 ns
   * - no spare cells at the top
     - 3,212
     - setup +0.066 ns
   * - drain port buffers ``buf_1`` instead of ``buf_2``
     - 2,996
     - setup +0.097, hold +0.045 ns
   * - drain inputs not timed in scan shift, where no flop takes its data
       input
     - 3,091
     - setup +0.046, hold +0.012 ns
   * - hold margin of the top's repair 0.09 ns
     - 1,405
     - setup -0.485 ns
   * - hold margin 0.08 ns
     - 1,148
     - setup -0.085, hold -0.044 ns

The spare cells are not the cause, and no change of the drain path alone
brings the count within 5%. A smaller margin drops the drain cells but
breaks closure elsewhere. The base keeps the flow of release 1.2, and the
bar stays open with 3,162 cells (signoff/pending).

Unchecked and open
------------------

* The top's hold and delay cells rose from 2,615 to 3,162, over the 5%
  that release 1.3 allows. See section Hold cells of the top.
* The "not equal" proof against the base's RTL, above.
