Grenaa-ROP integration notes
============================

Grenaa-ROP reaches chip integration as one hardened partition,
``rop_partition``, which the top ``rop_top`` places four times, and as the
assembled layout of ``rop_top``. The block is a strip of 7040 x 1614.06 um
under the pixel matrix, with the four partitions along its north edge above a
band of 606.14 um (run record "First full pass of both levels"). Ports
and resets are specified in the Grenaa-ROP interface, and structure, clocks
and floorplans in the Grenaa-ROP specification.

Hand-off
--------

``make handoff`` builds whatever is missing and copies these files into
``build/handoff/``.

=============================  ===============================================  ========================
file                           content                                          built by
=============================  ===============================================  ========================
``rop_partition.lef``          abstract with outline, pins and obstructions     ``make views-partition``
``rop_partition_slow.lib``     timing view at 1.08 V and 125 C                  ``make views-partition``
``rop_partition_typ.lib``      timing view at 1.20 V and 25 C                   ``make views-partition``
``rop_partition_fast.lib``     timing view at 1.32 V and -40 C                  ``make views-partition``
``rop_partition.v``            routed netlist, no fill cells or supply pins     ``make finish-partition``
``rop_partition.spef``         parasitics extracted from the final layout       ``make finish-partition``
``rop_partition.sdc``          clock, derates and functional port budgets       copied from constraints/
``rop_partition_func.sdc``     functional mode, read after the file above       copied from constraints/
``rop_partition_shift.sdc``    scan shift mode, read alone                      copied from constraints/
``rop_partition.gds``          partition layout with its cells and SRAMs        ``make gds-partition``
``rop_top.gds``                top with the partition's layout merged in        ``make gds-top``
``first_budgets/*.sdc``        the constraint set with the first budgets        copied from constraints/
``flat_timing/*``              flat timing and port budget logs and reports     ``make handoff-timing``
=============================  ===============================================  ========================

The partition's files other than its GDS are the integration views. The
top's flow places, routes and times the instances against the abstract and
the views, and the flat timing reads the netlist and SPEF. The partition GDS
takes the abstract's place when the layouts are merged. ``rop_top.gds`` is
the finished block for the chip's layout merge, DRC and LVS. The hand-off
holds no abstract, view or netlist of ``rop_top``.

Placing the partition
---------------------

The partition is 1740 um wide, which is 32 columns of 55 um less a 20 um
channel, and 997.92 um high (run record "First full pass of both levels"). Its core rows stop one row
(3.78 um) inside the north and south edges. In ``rop_top`` instance
``u_part<i>`` is fixed at x = 10 + 1760i um, 10 um below the die's north edge,
in orientation R0. All four are identical and unmirrored, and the 1760 um
pitch leaves channels of 20 um between them. The 10 um strip above them holds
a buffer for each top drain port, straight above the partition pin it feeds.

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

The partition's grid has Metal1 rails, Metal5 straps at 60.48 um, TopMetal1
straps at 75.6 um and a Metal5 grid at 20 um across the region buffers'
Metal4 supply pins. Only the TopMetal1 straps are supply pins, so the block is
joined from above alone. The top joins it with TopMetal2 straps (3.0 um wide
at 75.6 um) that cross the partitions and drop vias onto their TopMetal1
pins. The top's own supply pins are its TopMetal2 straps.

Signals are routed on Metal2 to Metal5 at both levels, inside the
specification's Metal1 to Metal5, and the top routes its clock nets on Metal4
and Metal5. TopMetal1 and TopMetal2 carry power only.

The top's route stage puts an antenna diode (``sg13g2_antennanp``) beside
every partition input, just outside the partition's north or south edge, and
beside every top gate that a partition output drives. The flow does not count
on antenna values in the abstract, so a top wire that ends on a partition pin
is protected at the top whatever the abstract carries.

Keep-outs around and over the partition:

* The abstract blocks Metal1 to TopMetal1 over its whole outline, so only
  TopMetal2 crosses it.
* The 10 um strip above the partitions holds the fixed drain port buffers.
* The 20 um channels hold no cells, only a TopMetal1 supply pair.
* A soft blockage 60 um deep keeps the top's logic from under each
  partition's south pin channel.

Clocking
--------

``clk_core`` enters each partition at its south pin. The partition's own tree
has clusters of at most 8 sinks and a skew bound of 0.15 ns, which keeps it
from trading skew for slack, since the top balances to one insertion. The views of the layout in run record "Partition to GDS with its views",
"Partition to GDS with its views", gave an insertion of 1.231 ns late and
1.036 ns early at the slow corner, 0.785 and 0.662 ns at typical and 0.530 and
0.451 ns at fast. The layout of run record "First full pass of both levels" gave 1.130 ns clock latency and
0.116 ns skew at sign-off. The insertion in its views is not recorded.

The top's tree must bring ``clk_core`` to the four partition pins at equal
arrival and clock the top's own registers at the partitions' insertion. Our
top runs a trunk from the southwest corner to the band's centre and an H-tree
of equal branches to a pair of taps below each partition. Each quarter's tree
is padded until the mean arrival of its sinks reaches the partition pin's
arrival plus the slow view's insertion. Every flop, latch and SRAM of both
levels must lie within the specification's 0.6 ns of skew, and the port
budgets below assume a top register or another instance at most 0.45 ns
before or after an instance's mean register arrival. ``make clock-tree``
measured 3.059 ns insertion (limit 5.1 ns) and a skew of 0.514 ns slow and
0.265 ns fast on the rebudgeted layout (run record "Partition rebudget from
flat timing"). The trees of quarters 1 and 2 come out later than the
partitions' insertion, and the padding can only add latency, so the top's
registers lie up to 0.3 ns after the partitions'.

The ``clk_axi`` divider and the test-mode clock mux are fixed side by side at
x = 600 um at the west end. Their tap stands beside them on the trunk's first
net, ahead of the H-tree, and is padded so that the AXI registers land on the
common insertion after the divider's clock-to-output, the mux and their own
tree. The divider's flop is therefore clocked 1.264 ns before the mean at the
slow corner (run record "First full pass of both levels"), and the top's sign-off configuration lists it as
clocked apart. ``clk_axi`` leaves on ``axi_aclk``, and the AXI budgets count
from that pin.

Timing budgets
--------------

The partition's budgets count from the mean clock arrival at the instance's
registers. ``rop_partition.sdc`` and ``rop_partition_shift.sdc`` source
sign-off's procedures in ``/opt/signoff/sdc.tcl`` and take the reference of
every port delay from ``at_mean_arrival``, which names the register nearest
the mean at every corner. A tool that reads these files must be able to
source that file, and must set the Tcl variable ``clock_tree_built`` to 1 on the
routed partition, or the clocks stay ideal and the budgets count from the
clock's edge. One set of budgets serves all four instances.

==================================================  =============  ==============  ==============
ports                                               func (ns)      shift (ns)      first, func (ns)
==================================================  =============  ==============  ==============
``drain_valid``, ``drain_hit`` in                   4.95, -0.20    10.75, -0.20    4.95, -0.40
``drain_ready`` out                                 5.25, -0.15    11.05, -0.15    4.95, -0.40
``rst_n`` in                                        2.95, -0.10    2.95, -0.10     2.95, -0.30
``bx_*`` in                                         4.05, -0.10    4.05, -0.10     2.95, -0.30
``cfg_*`` in                                        4.90, -0.05    4.90, -0.05     2.95, -0.30
``rec_ready``, ``rec_hold_ts`` in                   3.10, -0.05    3.10, -0.05     2.95, -0.30
record link out (``rec_valid`` to ``rec_done_ts``)  4.90, -0.05    4.90, -0.05     4.15, -0.45
``cnt_*``, ``rec_empty`` out                        4.15, -0.10    4.15, -0.10     4.15, -0.45
``scan_en``, ``test_mode`` in                       5.0, -0.30     2.95, -0.30     5.0, -0.30
``scan_in`` in                                      6.12, 0.25     21.95, 0.25     6.12, -0.30
``scan_out`` out                                    2.70, -0.45    17.95, -0.45    1.65, -0.45
==================================================  =============  ==============  ==============

Each pair is the max and min delay. The first version came from the
specification's clock and wire model. It is kept in
``constraints/first_budgets/`` and handed over in
``build/handoff/first_budgets/``.

Rebudget
~~~~~~~~

The first flat timing had positive slack at every instance's ports, but the
port budget check (``make port-budgets``) showed that the top took longer
than five groups' first budgets, up to 1.66 ns for the configuration inputs
(run record "Partition rebudget from flat timing"). Each budget was set again
to the worst outside delay over the four instances, both corners and both
modes, plus 0.25 ns on a maximum and less 0.15 ns on a minimum. Three
exceptions follow from the later runs. The chain outputs keep their first
minimum, because they meet the next instance's chain input directly.
``drain_ready`` gets 5.25 ns, because the top's path to its port needs hold
delay. The scan enable and test mode keep their first budgets, because case
analysis holds them in every mode at the top.

The top's flow closes against budget views, not against the partition's own
views. For each corner ``flow/budget_view.py`` rewrites the partition's view
so that every port arc is the budget, counted from the mean register arrival
that the view's session measures (1.037 ns slow, 0.460 ns fast), with the
top's uncertainty and derate taken out. A top that closes on these views
keeps to the budgets whatever room the partition leaves. The hand-off views
are the real ones, which sign-off and any timing of the assembly should use.

On the rebudgeted layout the port budget check passes at both corners in
both modes. Its least margins are 0.227 ns on a maximum and 0.150 ns on a
minimum.

Timing views
------------

The slow, typical and fast views are each written in a session of their own
from the final layout, with its SPEF and the clocks propagated through its
tree. With several corners loaded, the fast view would take the slow corner's
clock-to-output, which would hide hold misses at the top. Each session reads
``rop_partition.sdc`` with its ``set_driving_cell`` line left out, because the
top drives the ports and a driving cell would be counted into every arc of
the view. The views carry the tree's insertion on ``clk_core``, which the
top's clock tree stage reads from the slow view.

Scan
----

Each partition has 8 chains, and each ends in a lockup latch
(``sg13g2_dllrq_1``, open while ``clk_core`` is low), because the instances'
clock arrivals differ. Each top chain runs from ``scan_in`` through the top's
own segment, then through the same chain of ``u_part0``, ``u_part1``,
``u_part2`` and ``u_part3`` to ``scan_out``. ``make scan`` shifted 8 chains of
3,404 to 3,407 flops and 4 lockup latches each on the routed netlists (run
record "First full pass of both levels"). In shift ``clk_core`` runs at 25 MHz, ``scan_en`` and
``test_mode`` are 1 and the top's ports have 10 ns each way. In the functional
mode the top gives ``test_mode`` and ``scan_in`` 3.0 ns and ``scan_en`` the
whole cycle up to the partition's 5.0 ns, and leaves ``scan_out`` untimed.

Resets and static signals
-------------------------

In function the integrator holds or drives these as follows:

* ``test_mode`` at 0. At 1 it holds every reset pin inactive and puts the AXI
  domain on ``clk_core``.
* ``scan_en`` at 0, as the functional mode files assume.
* ``rst_n`` low for at least 16 cycles of ``clk_core``, synchronous to it.
* ``s_axi_aresetn`` low for at least 2 cycles of ``axi_aclk`` after
  ``axi_aclk`` starts again at the end of a core reset.
* The matrix's timestamp counter cleared by the same ``rst_n`` and advanced by
  the same ``bx_strobe`` (Grenaa-ROP interface, Timestamps and the BX count).

The partition does not read its ``bx_strobe`` pin, and the top does not read
``s_axi_awprot``, ``s_axi_arprot`` or ``s_axi_wstrb``.

Static IR drop
--------------

The specification's limit of 3% per rail is shared between the levels, 1.5%
each, because their drops add (Grenaa-ROP specification, Static IR drop). Both
sign-off configurations hold that 1.5%. Sign-off read 0.058% in the partition
and 0.13% on VDD and 0.11% on VSS in the top (run record "First full pass of both levels"). The two shares
take the whole 3%, so this split leaves no share for a chip grid above the
top's TopMetal2 pins.

Flat timing
-----------

``make flat-timing`` times both levels flat, one session for each corner
(slow, fast) and mode (func, shift). Each session reads the top's final
netlist, links the partition's netlist into all four instances with the
hierarchy kept, and reads the top's SPEF, the partition's SPEF once for each
instance with its path, and the top's constraints of that mode. It fails on
negative setup or hold slack at any instance's input or output pins. ``make
clock-tree`` loads the same in the functional mode at both corners and checks
insertion and skew from ``clk_core`` to every flop, latch and SRAM. Both
write their reports to ``build/checks/``. The make variables
``FLAT_PARTITION_NETLIST`` and ``FLAT_PARTITION_SPEF`` point them at the
hand-off files instead.

===========  ==============  ===============  =============  ==============
instance     setup slow, in  setup slow, out  hold fast, in  hold fast, out
===========  ==============  ===============  =============  ==============
``u_part0``  +0.530          +1.787           +0.319         +0.475
``u_part1``  +0.534          +1.670           +0.317         +0.501
``u_part2``  +0.528          +1.790           +0.322         +0.488
``u_part3``  +0.529          +1.709           +0.321         +0.480
===========  ==============  ===============  =============  ==============

These are the worst slacks (ns) at each instance's ports in the functional
mode on the rebudgeted layout (run record "Partition rebudget from flat
timing"). In shift the worst were +1.327 ns setup and +0.316 ns hold. The
logs of every corner and mode, with those of the port budget check, are
copied into ``build/handoff/flat_timing/`` by ``make signoff``
(``make handoff-timing``).

Open items
----------

* ``rop_top`` is not signed off (README, Status). Its sign-off at ``0388a52``
  passed every check, DRC and LVS included, but ``equiv`` and ``rtl``, which
  stay open on the 8 ``scan_in`` pins of ``u_part0``. The top's scan segment
  feeds them, and the sign-off configuration cannot name a hardened block's
  pins. The scan shift simulation stands in for both.
* The skew across both levels is 0.514 ns at the slow corner against the
  specification's 0.6 ns, the least margin of any clock target.
* The SDC files depend on ``/opt/signoff/sdc.tcl``, which is neither in the
  repository nor in the hand-off.
* Sign-off does not compare the timing views with the partition's layout (run
  record "Partition to GDS with its views"). The top's sign-off times the instances by their views, and the
  flat timing on netlists and SPEF passes beside it.

