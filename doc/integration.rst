Grenaa-ROP integration notes
============================

Grenaa-ROP reaches chip integration as one hardened partition,
``rop_partition``, which the top ``rop_top`` places four times, and as the
assembled layout of ``rop_top``. The block is a strip of 7040 x 1564.92 um
under the pixel matrix, with the four partitions along its north edge above a
band of 606.14 um. Ports and resets are specified in the Grenaa-ROP
interface, and structure, clocks and floorplans in the Grenaa-ROP
specification.

The current layout is built from rtl/ at ``5d3821d``, with two functional
changes since release 1.2: the drop counters saturate at 65535, and a hit is
late when its age exceeds the region's exact lag. It carries spare cells at
both levels and the partition's reset tree against coupling. It is not a
release. Section Sign-off and sections Port budget check and Scan timing give
its figures, from the run record "Late drops by age, the scan enable's timing
and the port budget bar".

The other sections give the figures of the layout of release 1.2
(``c9fd8e1``), from its release run (run record "Release 1.2"), unless they
say otherwise. Against that layout the current one adds the spare cells, a
new reset tree and the new writer logic in the partition, so its clock
arrivals, port margins and slacks differ by the amounts in section
Sign-off. Releases 1.0 (``19f245b``)
and 1.0.1 (``f4ddc41``) have the layout of ``c2383fa``, without clock gates,
and release 1.1 (``46e5e51``) that of ``c708cc8``. Figures that rest on the
partition's abstract or timing views rather than its netlist and parasitics
are marked as estimates. Timing figures use the kit's SRAM models of the
corner in question, so none rests on a typical-only SRAM model.

Hand-off
--------

``make handoff`` builds whatever is missing and copies these files into
``build/handoff/``.

===============================  ============================================  =========================
file                             content                                       built by
===============================  ============================================  =========================
``rop_partition.lef``            abstract with outline, pins and obstructions  ``make views-partition``
``rop_partition_slow.lib``       timing view at 1.08 V and 125 C               ``make views-partition``
``rop_partition_typ.lib``        timing view at 1.20 V and 25 C                ``make views-partition``
``rop_partition_fast.lib``       timing view at 1.32 V and -40 C               ``make views-partition``
``rop_partition.v``              routed netlist, no fill cells or supply pins  ``make finish-partition``
``rop_partition.spef``           parasitics at nominal RC                      ``make finish-partition``
``rop_partition_<corner>.spef``  parasitics of the slow, typ and fast corners  ``make finish-partition``
``rop_partition.sdc``            clock, derates and functional port budgets    copied from constraints/
``rop_partition_func.sdc``       functional mode, read after the file above    copied from constraints/
``rop_partition_shift.sdc``      scan shift mode, read alone                   copied from constraints/
``standalone/current/*.sdc``     standalone constraints, 6 files               copied from constraints/
``rop_partition.gds``            partition layout with its cells and SRAMs     ``make gds-partition``
``rop_top.v``                    routed netlist of the top                     ``make finish-top``
``rop_top.spef``                 the top's parasitics at nominal RC            ``make finish-top``
``rop_top_<corner>.spef``        the top's parasitics of each corner           ``make finish-top``
``rop_top.gds``                  top with the partition's layout merged in     ``make gds-top``
``spare_cells/*``                each level's spare cells, used and left       ``make spare-report``
===============================  ============================================  =========================

The standalone files are named ``rop_partition_<mode>_<corner>.sdc``, for
the modes ``func`` and ``shift`` and the corners ``slow``, ``typ`` and
``fast``. The hand-off carries the current budgets only, because the current
files are the only ones that the partition's layout meets. The first budget
version stays in the repository (``constraints/first_budgets/`` and
``constraints/standalone/first_budgets/``) as the record of the rebudget,
marked as superseded, and the layout fails hold under it.

``make signoff`` also copies the flat timing and port budget logs of the last
own checks into ``build/handoff/flat_timing/``, and the partition's slack by
port group under each of the 6 current standalone files into
``build/handoff/standalone_timing/`` (``make handoff-timing``). They are not
part of ``make handoff``.

The partition's files other than its GDS are the integration views. The
top's flow places, routes and times the instances against the abstract and
the views, and the flat timing reads the two netlists and their parasitics.
The partition GDS takes the abstract's place when the layouts are merged.
``rop_top.gds`` is the finished block for the chip's layout merge, DRC and
LVS. ``rop_top.v`` and its parasitics are for timing the assembly flat. The
hand-off holds no abstract or timing view of ``rop_top``.

Placing the partition
---------------------

Sizes and positions are those of this layout, read from the partition's
abstract and the top's final DEF.

The partition is 1740 um wide, which is 32 columns of 55 um less a 20 um
channel, and 948.78 um high, with 249 rows (997.92 um and 262 rows up to
release 1.1). Its core rows stop one row (3.78 um) inside the north and
south edges. In ``rop_top`` instance ``u_part<i>`` is fixed at
x = 10 + 1760i um, y = 606.14 um, 10 um below the die's north edge, in
orientation R0. All four are identical and unmirrored, and the 1760 um pitch
leaves channels of 20 um between them. The 10 um strip above them holds a
buffer for each top drain port, straight above the partition pin it feeds.

==========================  ======  ==============  ================================================
pins                        edge    layer           placement
==========================  ======  ==============  ================================================
``drain_*`` of pair ``q``   north   Metal4          the 27 pins spread evenly over x = 110q - 10 to
                                                    110q + 100 um, clipped to the block, so they
                                                    keep the 110 um pitch of a column pair
``clk_core``                south   Metal4          centre of the channel between the region buffers
every other signal port     south   Metal2, Metal4  in that channel (about 349 um), five tracks apart
``VDD``, ``VSS``            above   TopMetal1       straps 2.2 um wide at a pitch of 75.6 um
==========================  ======  ==============  ================================================

Signals are routed on Metal2 to Metal5 at both levels, inside the
specification's Metal1 to Metal5, and the top routes its clock nets on Metal4
and Metal5. TopMetal1 and TopMetal2 carry power only.

The top's route stage puts an antenna diode (``sg13g2_antennanp``) beside
every partition input, just outside the partition's north or south edge, and
beside every top gate that a partition output drives. The flow does not count
on antenna values in the abstract, so a top wire that ends on a partition pin
is protected at the top whatever the abstract carries.

Keep-outs and halos around and over the partition:

* The abstract blocks Metal1 to TopMetal1 over its whole outline, so only
  TopMetal2 crosses it.
* The top's rows stop 10 um short of every macro, the partitions included.
  The band's last row ends at y = 593.46 um, 12.68 um below the partitions.
* The 10 um strip above the partitions holds the fixed drain port buffers in
  two rows of its own.
* The 20 um channels hold no cells, only a TopMetal1 supply pair.
* A soft blockage 60 um deep keeps the top's logic from under each
  partition's south pin channel. Buffers may still go there.

Supplies
~~~~~~~~

The design has one supply pair, ``VDD`` and ``VSS``, on both levels.

* The partition has Metal1 rails, Metal5 straps 2.2 um wide at 60.48 um, TopMetal1
  straps 2.2 um wide at 75.6 um, and a Metal5 grid at 20 um across the region
  buffers' Metal4 supply pins. Only the TopMetal1 straps are supply pins, so
  the block is joined from above alone.
* The top has Metal1 rails, Metal4 straps 1.0 um wide at 75.6 um, TopMetal1
  straps at 75.6 um in groups clear of the partitions' pin channels, a TopMetal1 pair
  in each channel between partitions, which feeds the rails of the north
  strip, and a Metal5 grid at 20 um over the lane FIFOs. TopMetal2 pairs
  3.0 um wide at 75.6 um cross the band and the partitions and drop vias
  onto the partitions' TopMetal1 pins. A pair of 2.0 um TopMetal2 straps runs
  in the north strip.
* The top's supply pins are its TopMetal2 straps. The chip grid joins the
  block there and nowhere else.

The finishing stage of each level reported no open supply pin.

Clocking
--------

The clock figures below come from this layout. Insertion, skew and the
arrivals by level are those of ``make clock-tree``, which times both levels
flat on their netlists and corner parasitics. The clock tree path arcs are
those of the partition's timing views of the same layout (``make
views-partition``).

``clk_core`` enters ``rop_top`` on Metal3 at the west edge, 10 um above the
southwest corner, from the chip's clock receiver. It enters each partition
at the partition's south pin. The partition's own tree has clusters of at
most 8 sinks and a skew bound of 0.15 ns, which keeps it from trading skew
for slack, since the top balances to one insertion. The tree builder
balances the partition's gated branches itself. Its timing views carry the
tree as clock tree path arcs on ``clk_core``. For a rising edge with no
input slew these give 1.120 to 1.352 ns at the slow corner, 0.718 to
0.856 ns at typical and 0.495 to 0.582 ns at fast.

The top's tree must bring ``clk_core`` to the four partition pins at equal
arrival and clock the top's own registers at the partitions' insertion. Our
top runs a trunk from the southwest corner to the band's centre and an H-tree
of equal branches to a pair of taps below each partition. Quarters 0 to 2
hold clock gates. Each of them feeds two branches, one for its free
registers behind the quarter's tap and one for its clock gates, which
leaves ahead of the tap. Quarter 3 holds no gate and keeps one tree. The
AXI clock behind the clock mux is split into a free and a gated branch in
the same way. The trees from each branch to its gates and behind each gate
are built without the 160 um bound on buffer spacing, so that a gate's clock
pin does not lead its registers by much. Both branches of a quarter are
padded until the mean arrival of their sinks reaches the partition pin's
arrival plus the slow view's insertion, or the later branch's own mean
arrival if that is later, and the tree of quarter 3 is padded to the same
target. Free and gated registers therefore end on the same mean arrival.
Release 1.1 padded each gated branch to 0.15 ns after the free one, which
cost hold buffers into the gated registers and 0.15 ns of skew (run record
"Hold buffers of the top"). The AXI clock's two branches are only evened
out in the same way, and the divider's tap sets their arrival (below). The
padding can only add latency.

.. list-table:: Clock arrival from the ``clk_core`` port by level, ``make clock-tree`` (ns)
   :header-rows: 1

   * - sinks
     - count
     - slow
     - fast
   * - top, registers and lane FIFO SRAM clock pins
     - 4,487
     - 2.936 to 3.246
     - 1.242 to 1.552
   * - ``u_part0``
     - 5,701
     - 2.999 to 3.242
     - 1.410 to 1.502
   * - ``u_part1``
     - 5,701
     - 3.009 to 3.252
     - 1.418 to 1.510
   * - ``u_part2``
     - 5,701
     - 2.993 to 3.237
     - 1.414 to 1.506
   * - ``u_part3``
     - 5,701
     - 2.977 to 3.221
     - 1.399 to 1.491
   * - ``clk_axi`` divider flop
     - 1
     - 0.992
     - 0.453

The top's rows hold 4,487 sinks, its 4,483 registers other than the divider
and the 4 lane FIFO clock pins. Each partition's 5,701 are its 5,697
registers and latches and the 4 clock pins of its region buffers. The mean
register arrival of ``u_part0`` to ``u_part3`` is 3.033, 3.042, 3.028 and
3.013 ns at the slow corner and 1.407, 1.414, 1.410 and 1.396 ns at the fast
one (``make port-budgets``).

The insertion is 3.252 ns at the slow corner against the specification's
5.1 ns, at a region writer register of ``u_part1``. The skew over every
flop, latch and SRAM of both levels is 0.317 ns at the slow corner and
0.310 ns at the fast one, against 0.6 ns (0.462 and 0.403 ns in release
1.1). At both corners the earliest sinks are the top's AXI read data
registers. The latest are in ``u_part1`` at the slow corner and are the
output registers of the level-1 node ``u_node_l1_1`` at the fast one. The
port budgets below assume a top register or another instance at most
0.45 ns before or after an instance's mean register arrival. On this layout
every sink of both levels lies within 0.24 ns of each instance's mean
register arrival, 0.239 ns at the slow corner and 0.172 ns at the fast one,
counted from the extremes and means above.

A timer script of our own, which is not in the repository, split the top's
sinks by quarter and branch on release 1.1's layout. It has not been run on
this layout, so the split below is that of ``c708cc8``, with the gated
branches' lag of 0.15 ns and the 160 um spacing behind the gates.

.. list-table:: Clock arrival from the ``clk_core`` port by group, release 1.1's gated layout of ``c708cc8`` (ns)
   :header-rows: 1

   * - sinks
     - count
     - slow
     - fast
   * - top, quarter 0, free registers
     - 129
     - 3.205 to 3.247
     - 1.489 to 1.513
   * - top, quarter 0, gated registers
     - 184
     - 3.324 to 3.378
     - 1.560 to 1.604
   * - top, quarter 1, free registers
     - 314
     - 3.152 to 3.201
     - 1.476 to 1.505
   * - top, quarter 1, gated registers
     - 1,232
     - 3.269 to 3.395
     - 1.549 to 1.621
   * - top, quarter 2, free registers
     - 317
     - 3.149 to 3.191
     - 1.482 to 1.509
   * - top, quarter 2, gated registers
     - 2,097
     - 3.225 to 3.341
     - 1.512 to 1.623
   * - top, quarter 3, registers (no gates)
     - 112
     - 3.170 to 3.181
     - 1.470 to 1.478
   * - top, lane FIFO SRAM clock pins
     - 4
     - 3.162 to 3.172
     - 1.479 to 1.497
   * - top, AXI registers, free
     - 32
     - 2.933 to 2.938
     - 1.221 to 1.226
   * - top, AXI registers, gated
     - 66
     - 3.077 to 3.116
     - 1.303 to 1.311
   * - ``u_part0``
     - 5,701
     - 2.991 to 3.232
     - 1.406 to 1.504
   * - ``u_part1``
     - 5,701
     - 2.999 to 3.240
     - 1.412 to 1.511
   * - ``u_part2``
     - 5,701
     - 2.991 to 3.233
     - 1.409 to 1.507
   * - ``u_part3``
     - 5,701
     - 2.975 to 3.217
     - 1.394 to 1.492
   * - ``clk_axi`` divider flop
     - 1
     - 0.779
     - 0.361

On that layout, taken by their means, the free registers of each quarter
lay within 0.06 ns of their partition's sinks at both corners. The gated
registers lay 0.12 to 0.18 ns after them at the slow corner and 0.09 to
0.11 ns at the fast one. The free AXI registers lay 0.22 to 0.24 ns before
the partitions' sinks at the slow corner and 0.23 to 0.25 ns at the fast
one.

The ``clk_axi`` divider and the test-mode clock mux are fixed side by side at
x = 600 um at the west end. Their tap stands beside them on the trunk's first
net, ahead of the H-tree, and is padded so that the AXI registers land on the
common insertion after the divider's clock-to-output, the mux and their own
branches. The AXI registers land earlier than that, as above. The clock
tree stage padded the AXI clock's free branch with three buffers and its
gated branch with none to even them out, so the divider's flop is clocked
1.94 to 2.25 ns ahead of the top's other registers at the slow corner
(0.992 ns against 2.936 to 3.246 ns), against 2.15 to 2.62 ns in release
1.1 and 1.07 to 1.42 ns in release 1.0.1. The top's sign-off configuration
lists it as clocked apart, and the clock tree check leaves it out of the
skew. ``clk_axi`` leaves on ``axi_aclk``, and the AXI budgets count from
that pin.

The clock tree stage of the top repairs setup only, and the top's hold is
repaired from the global route on, where the estimate is close to the routed
layout. At both levels the hold repair works only on the ends that miss the
0.1 ns margin. ``make power-units`` counts 2,615 hold and delay cells in
the top (8,154 in release 1.1) and 1,199 in the partition (2,015).

Timing budgets
--------------

Every partition port budget counts from the mean clock arrival at the
instance's registers, midway between early and late, at the corner being
timed. A budget therefore moves with its instance's own clock arrival, and
one set of budgets serves all four instances. ``rop_partition.sdc`` and
``rop_partition_shift.sdc`` source sign-off's procedures in
``/opt/signoff/sdc.tcl`` and take the reference of every port delay from
``at_mean_arrival``, which names the register nearest the mean at every
corner as ``-reference_pin``. The timer then adds that register's late clock
arrival to a maximum input delay and its early one to a minimum. A tool that
reads these files must be able to source that file, and must set the Tcl
variable ``clock_tree_built`` to 1 on the routed partition, or the clocks stay
ideal and the budgets count from the clock's edge. The standalone files
below need neither.

==================================================  =============  ==============  ==============  ==============
ports                                               func (ns)      shift (ns)      first, func     first, shift
==================================================  =============  ==============  ==============  ==============
``drain_valid``, ``drain_hit`` in                   4.95, -0.20    10.75, -0.20    4.95, -0.40     10.75, -0.40
``drain_ready`` out                                 5.25, -0.15    11.05, -0.15    4.95, -0.40     10.75, -0.40
``rst_n`` in                                        2.95, -0.10    2.95, -0.10     2.95, -0.30     2.95, -0.30
``bx_*`` in                                         4.05, -0.10    4.05, -0.10     2.95, -0.30     2.95, -0.30
``cfg_*`` in                                        4.90, -0.05    4.90, -0.05     2.95, -0.30     2.95, -0.30
``rec_ready``, ``rec_hold_ts`` in                   3.10, -0.05    3.10, -0.05     2.95, -0.30     2.95, -0.30
record link out (``rec_valid`` to ``rec_done_ts``)  4.90, -0.05    4.90, -0.05     4.15, -0.45     4.15, -0.45
``cnt_*``, ``rec_empty`` out                        4.15, -0.10    4.15, -0.10     4.15, -0.45     4.15, -0.45
``scan_en`` in                                      5.0, -0.30     12.85, 0.40     5.0, -0.30      2.95, -0.30
``test_mode`` in                                    5.0, -0.30     2.95, -0.30     5.0, -0.30      2.95, -0.30
``scan_in`` in                                      6.12, 0.25     21.95, 0.25     6.12, -0.30     21.95, -0.30
``scan_out`` out                                    2.70, -0.45    17.95, -0.45    1.65, -0.45     13.95, -0.45
==================================================  =============  ==============  ==============  ==============

Each pair is the max and min delay. The first version came from the
specification's clock and wire model. It is kept in
``constraints/first_budgets/`` as the record of the rebudget and is not in
the hand-off, since the final layout fails hold under it. The current
version holds the rebudget below and is the only one that both levels close
and sign off under.

Rebudget
~~~~~~~~

The first flat timing had positive slack at every instance's ports, but the
port budget check (``make port-budgets``) showed that the top took longer
than five groups' first budgets, up to 1.66 ns more for the configuration
inputs (run record "Partition rebudget from flat timing"). Each budget was set
again to the worst outside delay over the four instances, both corners and
both modes, plus 0.25 ns on a maximum and less 0.15 ns on a minimum, rounded
out to 0.05 ns. A maximum that the top met by more than 0.25 ns kept its
first value. The top inputs and outputs that had shared one budget were
split into the reset and BX count, configuration, record link inputs, record
link outputs and counts. The outside delays in the table are those of the
first layout, from the same run record.

.. list-table:: Changed budgets and their reasons
   :header-rows: 1

   * - budget
     - first
     - current
     - reason
   * - ``bx_*``, max
     - 2.95
     - 4.05
     - the BX count runs from the west end to the far instance, 3.76 ns
       after its mean (``u_part3``)
   * - ``cfg_*``, max
     - 2.95
     - 4.90
     - the register block's outputs reach the middle and far instances
       4.61 ns after their mean (``u_part2``)
   * - ``rec_ready``, ``rec_hold_ts``, max
     - 2.95
     - 3.10
     - the level-1 node's ready and the framer's hold limit arrive up to
       2.80 ns after the mean (``u_part0``)
   * - record link outputs, max
     - 4.15
     - 4.90
     - the level-1 node's skid and compare logic takes up to 4.61 ns after
       the pin (``rec_ts`` of ``u_part0``)
   * - ``drain_ready``, max
     - 4.95 func, 10.75 shift
     - 5.25 func, 11.05 shift
     - the top's registers are clocked up to 0.3 ns after the partitions',
       so the top's path to the port needs hold delay. The partition's side
       is one flop with 0.93 ns to spare.
   * - ``scan_out``, max
     - 1.65 func, 13.95 shift
     - 2.70 func, 17.95 shift
     - the next chain stage took up to 2.41 ns after the pin, and the last
       instance's chain took 17.65 ns to the ``scan_out`` port in shift,
       both in the scan order of the first layout
   * - drain inputs, min
     - -0.40
     - -0.20
     - by the rule. The earliest outside delay was -0.05 ns, so the first
       minimum asked for hold delay that no instance needs.
   * - ``drain_ready``, min
     - -0.40
     - -0.15
     - by the rule. With -0.40 ns the partition added 1.4 ns of hold delay
       inside, on top of the top's own.
   * - ``rst_n``, ``bx_*``, min
     - -0.30
     - -0.10
     - by the rule
   * - ``cfg_*``, ``rec_ready``, ``rec_hold_ts``, min
     - -0.30
     - -0.05
     - by the rule
   * - record link outputs, min
     - -0.45
     - -0.05
     - by the rule
   * - counts and ``rec_empty``, min
     - -0.45
     - -0.10
     - by the rule
   * - ``scan_in``, min
     - -0.30
     - 0.25
     - by the rule. The earliest chain input arrived 0.44 ns after the mean.
   * - ``scan_en``, shift
     - 2.95, -0.30
     - 12.85, 0.40
     - by the rule, from flat timing once the shift mode left the enable
       free (section Scan). The top's port takes 10 ns, and the enable
       reaches the pins up to 12.55 ns after the mean (``u_part1``, slow)
       and 0.55 ns at the earliest (``u_part2``, fast).

Some budgets kept their first values. The chain outputs keep their first
minimum, because they meet the next instance's chain input directly, whose
minimum rose to 0.25 ns. Test mode keeps its budgets and the scan enable its
functional one, because case analysis holds them there, so flat timing gives
them no figure. ``rst_n``, the drain inputs, the counts and the chain inputs
keep their first maximum, which the top met with more than 0.25 ns to spare.

The top's flow closes against budget views, not against the partition's own
views. For each corner ``flow/budget_view.py`` rewrites the partition's view
so that every port arc is the budget, counted from the mean register arrival
that the view's session measures (1.297 ns slow, 0.559 ns fast on this
layout), with the top's uncertainty and derate taken out. A top that
closes on these views keeps to the budgets whatever room the partition
leaves. The hand-off views are the real ones, which sign-off and any timing
of the assembly should use.

Port budget check
~~~~~~~~~~~~~~~~~

``make port-budgets`` measures, at each instance's pins, the outside delay
that flat timing gives from that instance's mean register arrival, and holds
it against the budget of the same mode. Every budget must keep 0.05 ns to
spare, and the check fails on any smaller margin. On the current layout it
passes at both corners in both modes.

* The least margin on a maximum is 0.099 ns (``u_part0/drain_hit[113]``,
  slow, functional mode), where the drain inputs take up to 4.851 ns against
  4.95.
* The least margin on a minimum is 0.143 ns (``u_part1/rec_hold_ts[4]``,
  fast, both modes).
* In shift ``scan_en`` takes up to 12.552 ns against 12.85 (``u_part1``,
  slow) and 0.551 ns against 0.40 at the earliest (``u_part2``, fast).
* It leaves out the pin sides that case analysis holds (``test_mode`` in both
  modes, ``scan_en`` in the functional mode) and the 8 of the unread
  ``bx_strobe``.

``make port-budgets-bad-fails`` expects two bad cases to fail. One budgets
the drain inputs at 3.0 ns, which every instance exceeds. The other budgets
them at 4.87 ns, 0.019 ns over the latest drain input, which is inside the
margin.

The last instance's chain outputs enter the top's own segment at the band's
east end, and the worst chain output takes 1.412 ns in shift
(``u_part3/scan_out[4]``, slow) against the 17.95 ns budget, which was set
for the scan order of the first layout.

Timing views
------------

The slow, typical and fast views are each written in a session of their own
from the final layout (``make views-partition``), with the clocks propagated
through its tree. With several corners loaded, the fast view would take the
slow corner's clock-to-output, which would hide hold misses at the top. Each
session reads the parasitics of its own extraction corner, as below. Each
reads ``rop_partition.sdc`` with its ``set_driving_cell`` line left out,
because the top drives the ports and a driving cell would be counted into
every arc of the view. The views carry the tree's insertion on ``clk_core``,
which the top's clock tree stage reads from the slow view. The kit's only fast
SRAM models are characterized at -55 C, and the fast view uses them. On this
layout the slow view's insertion for a rising edge with no input slew is
1.352 ns, and the top's tree was balanced to it (section Clocking).

Parasitics by corner
~~~~~~~~~~~~~~~~~~~~

The flow extracts once, at nominal RC, with the technology LEF's via
resistances (run record "Extraction against sign-off's"). It then writes a
slow and a fast copy with the capacitance unit scaled, ``*C_UNIT 1.12 PF``
and ``*C_UNIT 0.88 PF``, as sign-off does. Resistance is not scaled. The
nominal file stands for the typical corner.

============  ===========================  ====================
corner        partition file               ``*C_UNIT``
============  ===========================  ====================
slow          ``rop_partition_slow.spef``  1.12 PF
typ           ``rop_partition_typ.spef``   1 PF, the nominal file
fast          ``rop_partition_fast.spef``  0.88 PF
============  ===========================  ====================

``rop_partition.spef`` is the nominal file again, and the top's files follow
the same pattern. The final files of both levels of this layout carry these
units in their headers, and none scales resistance (``*R_UNIT 1 OHM``).
Sign-off extracts on its own and reads its own files.

Standalone constraints
----------------------

``constraints/standalone/{current,first_budgets}/rop_partition_<mode>_<corner>.sdc``
hold the partition's constraints for each budget version, mode and corner in
one file that reads alone, without sign-off's helper and without the
``clock_tree_built`` variable. ``flow/standalone_sdc.tcl`` writes them
(``make standalone-sdc``). It loads the partition's final netlist with the
parasitics of the corner, reads the source constraints and finds the
reference register that ``at_mean_arrival`` names. It then writes every port
delay out with that register's clock arrival added. A maximum counts from the
late arrival on an input and from the early one on an output, and a minimum
the other way round. The clock is propagated outright. Each delay is rounded
to 0.1 ps on the stricter side.

The source constraints time an output against ``-reference_pin``, so the
timer gives back the part of the clock path that the launching register
shares with the reference register. The standalone files leave that credit
out, because an integrator's capturing registers share none of the
partition's clock path. Their output delays are therefore stricter than the
source by the credit of each port, and no port is looser than its budget
counted from the reference register's own arrival.

.. list-table:: Reference register of the standalone files, this layout (ns)
   :header-rows: 1

   * - corner
     - reference register
     - early
     - late
     - credit left out
   * - slow
     - ``u_counters.overflow_count[0][14]$_DFF_PN0_``
     - 1.2808
     - 1.4156
     - up to 0.1347
   * - typ
     - ``g_region[1].u_encoder.rec_map[19]$_DFF_P_``
     - 0.8109
     - 0.8962
     - up to 0.0441
   * - fast
     - ``g_region[1].u_clusterer.slot_open[4]$_DFF_PN0_``
     - 0.5468
     - 0.6043
     - up to 0.0311

The committed files were generated from this layout's partition at 249 rows
with its reset tree, and equal the files that the build writes from it. The
written-out arrivals belong to that layout, so a new partition layout needs
the files generated again, and sign-off's ``rebuilt`` check compares the
committed files with those that the build writes.

``make standalone-compare`` reads the source constraints and each standalone
file, each in a session of its own on the partition's final netlist and the
corner's parasitics, and compares the external arrival and required time at
every port (2,812 figures over 703 ports a file). The source session also
takes every figure with the common clock path credit turned off. A
standalone figure must not be looser than the source, nor than the figure
without credit, and must be stricter than the source by no more than that
port's credit plus 1 ps. Its two bad cases each change one ``drain_ready``
budget in a copy of the slow functional file. One is loosened by 0.01 ns and
the other tightened by 0.01 ns past the largest credit, and
``make standalone-compare-bad-fails`` expects both to fail at that port.

Partition alone under the standalone files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make standalone-timing`` times the partition's final netlist and the
corner's parasitics under each current standalone file alone, at the three
corners in both modes, and fails on any negative slack at a port. It writes
the least setup and hold slack of each port group to
``build/checks/standalone_timing_current_<mode>_<corner>.rpt``, and ``make
handoff-timing`` copies these reports to the hand-off. Every port group met
its budget in every session on the 1.3 layout, with least setup +0.552 ns
and least hold +0.081 ns. The table gives each group's least slack over the
six sessions. Where the functional and shift sessions give the same figure,
both are named. ``test_mode`` is held by case analysis in both modes and
``scan_en`` in the functional mode, and ``bx_strobe`` reaches no cell in the
partition. The bad case raises one ``drain_ready`` budget by 2 ns and fails
there, as ``make standalone-timing-bad-fails`` expects.

.. list-table:: Least port slack of the partition alone under the current standalone files, this layout (ns)
   :header-rows: 1

   * - port group
     - direction
     - least setup (corner, mode)
     - least hold (corner, mode)
   * - ``bx_bcid``
     - input
     - +2.620 (slow, func)
     - +0.106 (fast, func and shift)
   * - ``cfg_mask``
     - input
     - +1.889 (slow, func)
     - +0.111 (fast, func and shift)
   * - ``cfg_run``
     - input
     - +2.019 (slow, func)
     - +0.137 (fast, func and shift)
   * - ``cfg_window``
     - input
     - +1.927 (slow, func)
     - +0.103 (fast, func and shift)
   * - ``cnt_late``
     - output
     - +2.521 (slow, func)
     - +0.127 (fast, func and shift)
   * - ``cnt_overflow``
     - output
     - +2.537 (slow, func)
     - +0.115 (fast, func and shift)
   * - ``drain_hit``
     - input
     - +1.212 (slow, func)
     - +0.104 (fast, func and shift)
   * - ``drain_ready``
     - output
     - +1.374 (slow, func)
     - +0.081 (fast, func and shift)
   * - ``drain_valid``
     - input
     - +0.552 (slow, func)
     - +0.122 (fast, func and shift)
   * - ``rec_addr``
     - output
     - +2.116 (slow, func)
     - +0.090 (fast, func and shift)
   * - ``rec_done_ts``
     - output
     - +1.970 (slow, func)
     - +0.146 (fast, func and shift)
   * - ``rec_empty``
     - output
     - +2.619 (slow, func)
     - +0.174 (fast, func and shift)
   * - ``rec_hits``
     - output
     - +2.253 (slow, func)
     - +0.085 (fast, func and shift)
   * - ``rec_hold_ts``
     - input
     - +3.610 (slow, func)
     - +0.116 (fast, func and shift)
   * - ``rec_map``
     - output
     - +2.222 (slow, func)
     - +0.084 (fast, func and shift)
   * - ``rec_map_len``
     - output
     - +2.229 (slow, func)
     - +0.098 (fast, func and shift)
   * - ``rec_ready``
     - input
     - +1.955 (slow, func)
     - +0.275 (fast, func and shift)
   * - ``rec_tot``
     - output
     - +2.155 (slow, func)
     - +0.082 (fast, func and shift)
   * - ``rec_ts``
     - output
     - +1.964 (slow, func)
     - +0.140 (fast, func and shift)
   * - ``rec_valid``
     - output
     - +1.775 (slow, func)
     - +0.239 (fast, func and shift)
   * - ``rst_n``
     - input
     - +3.988 (slow, func)
     - +0.138 (fast, func and shift)
   * - ``scan_en``
     - input
     - +23.407 (slow, shift)
     - +0.866 (fast, shift)
   * - ``scan_in``
     - input
     - +1.165 (slow, func)
     - +0.253 (fast, func and shift)
   * - ``scan_out``
     - output
     - +0.595 (slow, func)
     - +3.760 (fast, func)

The first budgets were replaced by the rebudget from flat timing, and the
layout was closed to the current ones only.
``make standalone-timing-first-budgets`` times the first budget files the
same way for the record, and passes as long as every session reaches its
verdict, as each did on this layout. Their setup held everywhere, but
their hold minimums asked for more hold delay than the layout had. In both
modes hold failed with 9 problems at the slow corner (-0.111 ns), 205 at
typical (-0.207 ns) and 691 at fast (-0.317 ns). These files
record the first budget version and should not be used to time an
integration.

Scan
----

Each partition has 8 chains of 711 flops (one of 712), and each ends in a
lockup latch (``sg13g2_dllrq_1``, open while ``clk_core`` is low, its reset
tied inactive), because the instances' clock arrivals differ. The partition's
stitch stage stops if a ``scan_out`` pin is driven by anything but a lockup
latch.

Each top chain ``i`` runs as follows.

* It enters ``u_part0`` straight from the top's ``scan_in[i]`` port on the
  west edge.
* It passes chain ``i`` of ``u_part0``, ``u_part1``, ``u_part2`` and
  ``u_part3`` in that order, as the RTL wires them, through each instance's
  lockup latch.
* It leaves ``u_part3`` into the top's own flops. These are cut into eight
  bands of equal count from south to north, and the chains take the bands in
  the order of their ``scan_out`` ports up the west edge. Within its band a
  chain takes the flops by clock group, from the latest to the earliest:
  gated core registers, free core registers, gated AXI registers, then the
  free AXI registers and the divider. Within each group it snakes from the
  east end to the west end. A link into a later flop needs hold buffers in
  shift, and release 1.1's order by location alone had many of them (run
  record "Hold buffers of the top").
* It ends at ``scan_out[i]`` on the west edge.

No chain ends on a synchronizer, the ``clk_axi`` divider or clock mux, or an
AXI register. In shift the AXI registers take ``clk_core`` through the clock
mux, ahead of every other flop, and a chain that ended on one missed its
output hold at ``scan_out`` by 0.064 ns at the fast corner. A chain that ended on the
divider put a repair inverter pair ahead of the clock mux (run record "Top
scan order and clock skew", section Scan order). Only the top's ``scan_out``
ports are rewired by the stitch, never a partition pin.

On this layout the partition's stitch put its 5,689 flops into chains of
711 (one of 712), and the top's stitch put 4,484 flops into chains of 560 or
561 (the placement stage logs). ``make scan`` shifted all 8 chains on the
routed netlists of this layout, each with 3,404 to 3,408 flops and 4
lockup latches, 27,800 bits in all.

Scan timing
~~~~~~~~~~~

Sign-off's shift mode runs ``clk_core`` at 25 MHz with ``test_mode`` held at
1 and ``scan_en`` free. At both levels it therefore times ``scan_en`` from the
port to the scan enable of every scan flop and the test enable of every clock
gate, for setup and hold at the slow and fast corners, and times the shift
and capture paths at the shift period. Every top port has 10 ns each way in
shift. The partition's ``scan_en`` pin has a shift budget of its own
(section Timing budgets), which ``make port-budgets`` holds at all four
instances.

In the functional mode sign-off holds ``scan_en`` at 0 at both levels. The
flow reads the functional constraints without that case analysis, so that
the scan paths get hold repair, and gives ``scan_en`` the whole cycle up to
the partition's 5.0 ns. The top gives ``test_mode`` and ``scan_in`` 3.0 ns
in that mode and leaves ``scan_out`` untimed.

The top's flow also repairs hold under the shift constraints, with
``scan_en`` free there as in sign-off. On the current layout a flat query of
the paths from the top's ``scan_en`` port, run outside the repository's
checks, finds 29,051 endpoints: 6,130 behind each instance's pin and 4,531
in the top.

.. list-table:: Worst ``scan_en`` slack in shift, current layout, flat timing (ns)
   :header-rows: 1

   * - endpoints
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - behind the partitions' pins
     - +24.261 (``u_part1``)
     - +27.443 (``u_part1``)
     - +2.344 (``u_part2``)
     - +0.950 (``u_part2``)
   * - in the top
     - +23.706
     - +27.330
     - +0.628
     - +0.151

In sign-off's runs the whole shift mode closes with setup +1.281 ns and
hold +0.096 ns at the partition, where the worst setup path runs from a
lockup latch to ``scan_out`` against its 17.95 ns budget, and with setup
+17.469 ns and hold +0.060 ns at the top (estimates).

Resets and static signals
-------------------------

In function the integrator holds or drives these as follows:

* ``test_mode`` at 0. At 1 it holds every reset pin inactive and puts the AXI
  domain on ``clk_core``.
* ``scan_en`` at 0, as the functional mode files assume.
* ``rst_n`` low for at least 16 cycles of ``clk_core``, synchronous to it.
* ``s_axi_aresetn`` low for at least 2 cycles of ``axi_aclk`` after
  ``axi_aclk`` first starts at power-up. It may stay high through every
  later core reset.
* The matrix's timestamp counter cleared by the same ``rst_n`` and advanced by
  the same ``bx_strobe`` (Grenaa-ROP interface, Timestamps and the BX count).

The partition does not read its ``bx_strobe`` pin, and the top does not read
``s_axi_awprot``, ``s_axi_arprot`` or ``s_axi_wstrb``.

Inside the partition the local reset register drives its 865 reset pins
through a tree built by location after the placement and kept from the
repairs: groups of eight at the leaves and four above them, a repeater on
every load farther than 200 um from its buffer, and the next track kept
free beside the nets above the leaves, so that no reset net runs far beside
switching neighbours (run record "Spare cells, the 1.3 base and the
saturating counters as an ECO"). On the 1.3 base it has 158 buffers and 30
repeaters in 12 levels at most, and ``make reset-net`` gives recovery slack
of +5.222 ns at the slow corner and +6.905 ns at the fast one, and removal
slack of +1.671 ns and +0.688 ns, against four levels, +5.810 and +7.189
ns, and +1.315 and +0.513 ns in release 1.2.

Static IR drop
--------------

The specification's limit of 3% per rail is shared between the levels, 1.5%
each, because their drops add (Grenaa-ROP specification, Static IR drop). Both
sign-off configurations hold that 1.5%. Sign-off's ``ir`` check read these
drops, each with ideal supplies at the level's own supply pins. The
partition's figures come from its full sign-off run on this layout, whose
``ir`` check passed, and so do the top's.

.. list-table:: Static IR drop, sign-off's ``ir`` check at both levels on this layout
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
   * - ``rop_partition``, at its TopMetal1 pins
     - 0.041% (0.493 mV)
     - 0.037% (0.442 mV)
     - 1.5%
   * - ``rop_top``, at its TopMetal2 pins, estimate
     - 0.111% (1.33 mV)
     - 0.095% (1.14 mV)
     - 1.5%

The top's figure is an estimate, because it takes each partition as one
load of 11.23 mW, the partition's own power run, drawn at its abstract's
pins. Added, the two levels drop at most 0.15% against 3%. The
two shares take the whole 3%, so this split leaves no share for a chip grid
above the top's TopMetal2 pins.

Flat timing
-----------

``make flat-timing`` times both levels flat, one session for each corner
(slow, fast) and mode (func, shift). Each session reads the top's final
netlist, links the partition's netlist into all four instances with the
hierarchy kept, and reads the top's parasitics, the partition's parasitics
once for each instance with its path, and the top's constraints of that mode.
The parasitics are the corner's scaled files. It fails on negative setup or
hold slack at any instance's input or output pins. ``make clock-tree`` loads
the same in the functional mode at both corners and checks insertion and
skew from ``clk_core`` to every flop, latch and SRAM. Both write their
reports to ``build/checks/``. The make variables ``FLAT_TOP_NETLIST`` and
``FLAT_PARTITION_NETLIST`` point them at other netlists, such as the
hand-off's.

.. list-table:: Worst slack at each instance's ports, functional mode, this layout, ``make flat-timing`` (ns)
   :header-rows: 1

   * - instance
     - setup slow, in
     - setup slow, out
     - hold fast, in
     - hold fast, out
   * - ``u_part0``
     - +0.956
     - +1.730
     - +0.279
     - +0.271
   * - ``u_part1``
     - +0.965
     - +1.810
     - +0.272
     - +0.299
   * - ``u_part2``
     - +0.988
     - +1.845
     - +0.273
     - +0.282
   * - ``u_part3``
     - +0.974
     - +1.874
     - +0.284
     - +0.307

In shift the worst port setup is +17.563 ns (``u_part0`` outputs, slow) and
the worst port hold +0.270 ns (``u_part1`` inputs, fast). The whole design
has setup WNS +0.152 ns (slow, func) and hold WNS +0.094 ns (fast, func and
shift), with no negative slack anywhere.

Sign-off
--------

``make signoff`` runs ``signoff run signoff/<level>.toml -D build=build -j 4``
at each level into ``build/signoff/<level>`` and then the project's own
checks. On the current layout it ran in a clean clone at ``85c5f71`` with an
empty build folder, and both levels gave SIGNOFF PASS in that one run.
Once the testbench held AXI responses, sign-off ran again at both levels
at ``1075dac`` on the same layout, and both gave SIGNOFF PASS with the
figures below (run record "Held AXI responses").

.. list-table:: Sign-off of the current layout (clean clone at ``85c5f71``)
   :header-rows: 1

   * - figure
     - ``rop_partition``
     - ``rop_top``
   * - verdict
     - SIGNOFF PASS, 31 checks passed, 3 not applicable
     - SIGNOFF PASS, 31 checks passed, 3 not applicable, DRC with the extra
       rules (6,578 s) and LVS included
   * - setup, hold slack
     - +0.588, +0.096 ns
     - +0.194, +0.060 ns (estimate)
   * - power, workload
     - 11.36 mW
     - 68.26 mW with four partitions
   * - shift mode, setup and hold slack
     - +1.281 ns (lockup latch to ``scan_out``), +0.096 ns
     - +17.469, +0.060 ns (estimate)
   * - utilization
     - 53.01% (52.5 to 53.5% in ``make utilization``)
     - not capped
   * - ``equiv``, ``rtl``
     - pass, compared with ``scan_en`` = 0 and the ``scan_out`` ports left out
     - pass, the same way

The figures that the ``record`` check compares were written to
runs/signoff.csv on this layout by ``signoff run --record``.

The release run of 1.2 at ``c9fd8e1`` ran ``make signoff THREADS=4`` in a
clean clone with an empty build folder, and both levels gave SIGNOFF PASS
with 31 checks, the
top's DRC with the kit's extra rules included (6,560 s) and the partition
taken as a block that had passed at its own level. ``signoff run
--release`` at both levels in the same checkout, each with its own
``--out``, gave SIGNOFF PASS with 31 checks too. The top's configuration
sets ``patience = 3`` to triple sign-off's time-outs, since the top's
longest DRC deck takes over two hours.

The figures that the ``record`` check compares were written to
runs/signoff.csv before the release commit, by ``signoff run --record`` on
the layout of ``9cb26ef``: the partition with every check, the top with
every check whose figure is recorded. Run again in the release checkout
after the release run, both left the file unchanged. Release 1.1's
release run at ``46e5e51`` gave SIGNOFF PASS at both levels in the same
way (run record "Release 1.1").

.. list-table:: Sign-off at both levels, release run of 1.2, ``make signoff``
   :header-rows: 1

   * - figure
     - ``rop_partition``
     - ``rop_top``
   * - verdict
     - SIGNOFF PASS, 31 checks passed, 3 not applicable
     - SIGNOFF PASS, 31 checks passed, 3 not applicable
   * - setup slack, worst mode and corner
     - +0.627 ns (+0.518 ns in release 1.1)
     - +0.169 ns, estimate (+0.558 ns)
   * - hold slack, worst mode and corner
     - +0.093 ns (+0.133 ns in release 1.1)
     - +0.092 ns, estimate (+0.123 ns)
   * - power on the workload, func, typical
     - 11.23 mW (11.18 mW in release 1.1)
     - 67.34 mW with four partitions (67.81 mW)
   * - utilization
     - 52.73% (target 53%, 50.22% in release 1.1)
     - 68.97%, not capped
   * - ``equiv`` and ``rtl``
     - pass, compared with ``scan_en`` = 0 and the ``scan_out`` ports left out
     - pass, compared with ``scan_en`` = 0 and the ``scan_out`` ports left out
   * - ``rebuilt``
     - 12 of 12 standalone files equal to those written from the layout
     - not applicable

The top's worst setup path runs from the AXI slave's ``request_write`` to
the register file's ``count_value[0]``.

The top's slack is an estimate, because sign-off times the instances by the
partition's timing views, not flat. Section Flat timing gives the figure on
netlists and parasitics of this layout.

Spare cells and ECOs
--------------------

Both levels carry spare cells for changes on the metal layers alone
(specification, section Spare cells). The hand-off's ``spare_cells/`` folder
holds each level's report from ``make spare-report``: every spare with its
cell, instance, place in um, orientation, region, cluster and state (``used``
or ``left``), and a summary by cell and region. A spare is left while every
input sits on a net of its cluster's tie cells (``spare_low_*``) and its
output drives nothing.

Every spare of the current layout is left: 256 in the partition with 91 tie
cells, and 347 in the top with 116. The set by cell and region is that of
the specification, section Spare cells.

Release 1.3 made the saturating counters as such an ECO on its base's
finished partition (``eco/rop_drop_counters_saturate.tcl``, 24 spares of the
``counters`` clusters and 108 rewired nets). The repair of the late rule
later needed 240 cells with 24 registers, more than the spares give, so the
current layout was built anew from rtl/ with both changes. The ECO's script,
its sign-off configurations and its metal-only check stay in the repository
outside the build and run at ``aca9dad`` (eco/README.rst).

The next change on the metal layers alone is made the same way:

1. The RTL change is a patch in eco/ against rtl/, applied to a copy of
   rtl/, whose synthesis gives the change's cost in cells and the reference
   for equivalence. rtl/ and the layout's scripts stay as they are, so that
   ``make`` rebuilds the base's database.
2. An ECO script of its own loads the finished database and its parasitics,
   finds the nets of the change and the nearest free spares by query, and
   rewires them. Spares and their tie nets are dont_touch, so the script
   lifts the flag around each edit and sets it again. Only the touched nets
   lose their wires, and the router routes them again on Metal1 to Metal5.
   The router may move other signal wires but no cell.
3. The script stops if any cell was added, removed, moved, flipped or
   resized, and reports antenna, routing and timing faults that would need a
   diode, a new buffer or a resized cell as faults of the base layers. It
   does not mend them.
4. ``checks/metal_only.py`` compares the DEF components of base and ECO and
   the flat GDS on every layer below Metal1 (Cont included) at both levels.
   The equivalence checker proves the ECO's routed netlist equal to the
   patched RTL. A sign-off configuration of the ECO's own holds a frozen
   table against the base's DEF and goals of no cell changed.

A spare flop has its clock, data, scan and reset pins tied. Using one means
connecting its clock to a nearby leaf net of the clock tree and its reset to
a leaf of the reset tree, and checking the skew and the reset timing after
the route. A new flop in the chains would change the scan length, so a
spare flop stays out of them.

Known limits
------------

* The top holds 3,793 hold and delay cells, against 2,615 in release
  1.2. Most feed the partitions' drain pins, whose paths sit at the flow's
  hold margin against the partition's budget view. They change no sign-off
  figure beyond power (run record "Spare cells, the 1.3 base and the
  saturating counters as an ECO", section Hold cells of the top).
* In the current top the router warns that switching neighbours could move
  two nets ahead of reset pins by 0.62 and 0.64 of the supply, one of them
  the reset gate output of ``u_reset_pipe.g_group[3]``. Sign-off times no
  coupling, and the cause was not traced.
* A spare flop has a tied clock. Using one means routing a clock leaf to it
  (section Spare cells and ECOs).

* On this layout the skew across both levels is 0.317 ns at the slow corner
  and 0.310 ns at the fast one, against the specification's 0.6 ns, the
  least margin of any clock target. The earliest sinks are the top's AXI
  read data registers. Release 1.1 had 0.462 and 0.403 ns, with the top's
  gated registers held 0.15 ns after the free ones, and release 1.0.1 had
  0.218 ns at the fast corner (run record "Clock gating"). In release 1.0
  every attempt to bring the skew down broke the drain inputs' hold (run
  record "Top scan order and clock skew", section Skew).
* The top's latest registers lie up to 0.042 ns after the latest partition
  sink at the fast corner (1.552 against 1.510 ns) and before it at the slow
  corner (3.246 against 3.252 ns), against up to 0.155 ns after it in
  release 1.1. The least maximum margin of the port budget check is
  0.056 ns, at ``u_part2/rec_ts[1]`` (slow, both modes). ``drain_ready``
  keeps 0.669 ns in shift and 0.626 ns in the functional mode, against
  0.009 and 0.056 ns in release 1.1 and 0.162 ns in release 1.0.1.
* The source SDC files depend on ``/opt/signoff/sdc.tcl``, which is neither
  in the repository nor in the hand-off. The standalone files stand in. They
  hold the clock arrivals of one layout. Their delays leave out the common
  clock path credit, so they are up to 0.135 ns stricter than the source
  constraints on this layout (``make standalone-compare``), and the
  partition meets the current ones alone at every corner and mode. The
  first budget files failed hold at release 1.1's layout, which was closed
  to the current budgets only, and have not been timed on this layout.
* Sign-off does not compare the timing views with the partition's layout (run
  record "Partition to GDS with its views"). The top's sign-off times the
  instances by their views, so its slack is an estimate. The flat timing on
  netlists and parasitics passes beside it.
* The top's DRC takes the partition as a block that passed at its own level
  on the same GDS, and no sign-off run checked density.
* On the layout of ``682a836`` the flow's parasitics read the top's
  AXI-to-count paths 0.083 to 0.105 ns slower than sign-off's (run record "Extraction against sign-off's",
  section Unchecked and open). The error lies on the safe side.
* Not run on this layout: the split of the top's clock arrivals by
  quarter and branch in section Clocking, by a script that is not in the
  repository. Its figures are those of release 1.1's layout.
