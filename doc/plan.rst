Grenaa-ROP specification
========================

Grenaa-ROP is the hit readout periphery of a hybrid pixel readout chip in
IHP SG13G2. It takes hits from the 128 x 256 pixel matrix over 64 column-pair
drain ports, files them into timestamp bins, gathers each bin into 2-column x
8-row cluster records, merges the records of all eight regions in timestamp
order and sends them as 64-bit blocks over four 1.28 Gb/s serializer lanes.
Everything runs on ``clk_core`` at 120 MHz, three times the 40 MHz
bunch-crossing (BX) clock.

The ports, registers, record link and stream format are given in the
Grenaa-ROP interface note. This document gives the structure, the clocking,
the floorplan and the budgets that the implementation is held to.

Structure
---------

The design has two levels. The partition ``rop_partition`` is hardened once
and placed four times, as ``u_part0`` to ``u_part3`` from west to east,
identical and unmirrored. The top ``rop_top`` holds the four instances, the
upper merge levels, the framer, the lane FIFOs, the register block and the
clock and reset distribution.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - count
     - function
   * - drain port
     - partition
     - 16
     - two-entry buffer per column pair, ``drain_ready`` from a register
   * - region writer
     - partition
     - 2
     - round robin over 8 column pairs, one buffer write per cycle, bin
       fill counts and tags, drop rules, read pointer and window
   * - region buffer
     - partition
     - 2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 32 bins x 16 hits, port A
       writes, port B reads
   * - clusterer
     - partition
     - 2
     - reads each bin once its window has passed, lookup and insert over
       ``OPEN_CORES`` open cores in one cycle
   * - encoder
     - partition
     - 2
     - binary-tree code of the hit map, ToT packing, one record per cycle
   * - merge node
     - both
     - 1 + 3
     - 2:1 merge in timestamp order
   * - drop counters
     - partition
     - 1
     - overflow and late drops of both regions
   * - framer
     - top
     - 1
     - tags, records and end markers packed into 64-bit blocks, striped over
       the enabled lanes
   * - lane FIFO
     - top
     - 4
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` with a two-block prefetch
       register in front of ``lane_data``
   * - register block
     - top
     - 1
     - AXI4-Lite slave on ``clk_axi``, register file on ``clk_core``
   * - BX counter
     - top
     - 1
     - 12-bit count advanced by ``bx_strobe``
   * - clock and reset
     - top
     - 1
     - divide-by-2 for ``clk_axi`` with a test-mode mux, reset pipelines

There are 12 SRAMs: two region buffers in each partition and four lane FIFOs
in the top. Every SRAM, clock gate, clock divider, clock mux, reset gate and
lockup latch sits behind a wrapper module.

Readout
-------

A region writer takes one hit per cycle from its eight drain ports and
writes it at ``{ts[4:0], fill_count}`` of its region buffer. The word keeps
the hit without ``ts[4:0]`` and adds the column pair within the region. The
writer keeps each bin's fill count and the upper seven bits of the
timestamp that the bin holds. The drop rules are those of the interface
note, section Bins and drops.

The clusterer of each region reads bin ``rd_ts`` once the region's BX count
has reached ``rd_ts + WINDOW``. It reads one hit per cycle from port B into a
register at the SRAM's output pins, because the read takes 6.6 ns at the
slow corner in the SRAM's Liberty view (6.9 ns with derate) of the 8.33 ns
cycle. Each hit is compared
with the keys of the open cores and joins one or opens one in the same
cycle. At the end of a bin the open cores are handed to the encoder as a
bank, and the next bin is gathered meanwhile.

A bin that holds hits of a later timestamp than ``rd_ts`` (its tag differs)
is skipped and left as it is, so a clusterer that has fallen behind never
reads a later bin as its own. No region opens a bin newer than the
hold limit ``rec_hold_ts``, which the framer sets 1024 BX past its input
watermark. A region that falls 1024 BX or more behind its BX count drops every hit
as overflow that is not late, so that the half-range compare of the 12-bit timestamps stays
valid for every hit that is stored. The late rule itself compares a hit's age
with the region's exact lag, not its timestamp with ``rd_ts``, so it needs no
half range.

The merge nodes pass records in timestamp order by the watermark rule of the
interface note, section Record link. Every clusterer closes bin ``t`` in the
same cycle, because the partitions receive the BX count through pipelines of
equal depth, so the watermarks advance together by one BX every three
cycles. Each node has registered outputs and a two-entry skid buffer, so no
combinational path crosses a node or a partition port.

Throughput
----------

A cluster in the throughput requirement is the hits of one core in one BX,
which the clusterer sends as one record.

.. list-table::
   :header-rows: 1

   * - quantity
     - need
     - capacity
   * - hits into one region buffer
     - 1 per cycle at peak
     - 1 write per cycle
   * - records out of the tree
     - 2 hits per cycle / 2.5 hits = 0.8 per cycle
     - 1 per cycle
   * - lane payload
     - 0.8 x 34.5 bits + 14 bits / 3 cycles = 32 bits per cycle
     - 4 x 1.28 Gb/s x 64/66 / 120 MHz = 41.4 bits per cycle
   * - lane FIFO port
     - 1 write per 4 cycles + 1 read per 6.2 cycles
     - 1 access per cycle

The mean record is 12 bits of address and flag, 12.5 bits of map code for
2.5 hits and 10 bits of ToT, 34.5 bits in all, and each BX adds a 14-bit
tag. The lanes are then loaded to 78%. Clusters at random positions straddle
core boundaries in about 30% of cases, giving about 1.05 records and up to
41 bits per cycle (1.05 x 34.5 + 14 / 3), 99% of the lanes' capacity. That
is over the tree's capacity, so the stress run reports its record rate and
drops without a claim of no loss.

Latency
-------

Latency counts from the cycle of a bin's last region buffer read to the
record's arrival at the framer input, for one record and no other traffic.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - read data register
     - 1
   * - lookup and insert
     - 1
   * - bin close
     - 1
   * - encoder
     - 1
   * - region output and partition node output (port register)
     - 2
   * - top level-1 and level-2 node outputs
     - 2
   * - total planned
     - 8

The bound is 12 cycles, which leaves up to four relay stages for the 3.5 mm
run from the outer partitions to the top's level-2 node. The latency check
(``make latency``) measured 9 cycles for every region of every partition at
``1c9d1a4`` (run record "First full pass of both levels"), and the RTL has
not changed since. The region's five stages after the read reach the
encoder output in 6 cycles, and each of the three merge nodes adds one. No
relay stage was needed.

Bounds
------

The framer holds at most 16 blocks of the stream of its own, beyond the
lane FIFOs and their prefetch registers. The testbench's bounds on the hold
limit while the lanes are stopped rest on this figure. Every record that the
framer has taken ends within the blocks that the lanes have taken, the
FIFOs' 258 blocks each and these 16, so the framer's watermark lies below
the first record that starts past them. The registers give under 9 blocks.

.. list-table::
   :header-rows: 1

   * - register
     - bits at most
   * - input skid register, one record with its timestamp tag
     - 120
   * - item register, one record with its tag, or an end marker
     - 120
   * - open block, before it is full
     - 63
   * - block register of each lane
     - 4 x 64
   * - total
     - 559

A record is 12 bits of flag and address, up to 30 bits of map code and up
to 64 bits of ToT, 106 bits with 14 more for its tag. The item register
keeps the remainder of an item that closed two blocks in place of the item.

The lag run of the testbench checks the bound. With the lane stopped and
the framer waiting, an idle region stops at the hold limit, and the
region's late count shows its read pointer. Every record up to the
watermark under that limit has been taken by the framer, and what lies past
the FIFO's 258 blocks is the framer's own. At ``0164325`` the run
(``+test=lag``) finds at least 10 bits there, and it fails if it finds more
than 16 blocks. The records of the next crossing, which the framer may also
hold, are not counted.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk_core``
     - port ``clk_core``, southwest corner
     - 8.333 ns
     - func
   * - ``clk_axi``
     - divide-by-2 of ``clk_core`` in the top
     - 16.667 ns
     - func
   * - ``clk_axi_out``
     - ``clk_axi`` forwarded on ``axi_aclk``
     - 16.667 ns
     - func
   * - ``clk_shift``
     - port ``clk_core`` in scan shift
     - 40 ns
     - shift

There are no asynchronous clocks. ``clk_axi`` has a fixed phase to
``clk_core``, so the register block crosses between them with toggles and no
synchronizers, timed as ordinary single-cycle paths. The divider is cleared
synchronously through its D input while the core reset is active, so every
high phase of ``clk_axi`` lasts a full ``clk_core`` cycle and a reset never
cuts a pulse short. In test mode a clock mux replaces the divided clock by
``clk_core``.

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock, with
5% derates on cells and nets, early and late.

The clock tree is planned as follows.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - limit
   * - trunk from the southwest corner to each partition clock pin
     - about 2.5 ns, equal length (about 6.2 mm) by an H-tree
     - 
   * - partition tree
     - about 1.5 ns
     - 
   * - insertion at any flop or SRAM
     - about 4.0 ns, 4.2 ns with derate
     - 5.1 ns
   * - skew across both levels
     - top sinks balanced to the partitions' insertion
     - 0.6 ns
   * - ``clk_axi`` registers
     - divider clocked from a tap about 1.4 ns earlier, so that its
       clock-to-Q, the mux and its own tree land on the common insertion
       (1.94 to 2.26 ns earlier on the layout of release 1.2, integration
       notes, section Clocking)
     - same limits

Clock gating
~~~~~~~~~~~~

A register bank that holds its value in most cycles loads on a gated clock.
The gate is ``sg13g2_slgcp_1`` behind ``rop_clock_gate``, with its test
enable on ``scan_en``, so every register shifts in scan mode. The enable is
the handshake that loaded the bank before, and the bank takes its new value
on every gated edge, with no hold path in its data. An enable forced open or
shut therefore changes what the bank holds. Gates of banks with a reset are
also open during the reset. The registers keep their asynchronous reset, and
the open gate lets a simulation that starts in reset clear them too.

.. list-table:: Gated banks
   :header-rows: 1

   * - unit
     - banks
     - enable
   * - drain port
     - head and tail entry
     - the entry's load by the push and pop that already move it
   * - region writer
     - taken hit, buffer address and data, each bin's count and tag, read
       pointer
     - a grant, a taken hit, the bin's store or clear, an open
   * - clusterer
     - read, access and data stages, active and pending bin, core slots,
       core output
     - the valid of the stage before, the bin queue's moves, the slot's
       write
   * - encoder
     - skid, encoder stage, region output
     - the stage's load
   * - merge node
     - head and skid of each input, output register
     - the head's pop or arrival, an arrival behind a staying head, a
       selected record
   * - drop counters
     - each count
     - its drop
   * - lane FIFO
     - capture register, lane data register
     - the SRAM's read data arriving, a take that moves a block
   * - framer
     - skid, item, open block, each lane's block
     - the handshakes that load them
   * - register block
     - configuration pipelines, count return stage, result, masks, AXI
       write data and read data
     - a write, a count read, an access
   * - writer, clusterer, encoder, node
     - valid flags, pointers, occupancy
     - not gated: they change on most handshakes and are small
   * - reset pipeline, BX count pipelines, hold pipelines, watermarks
     - every stage
     - not gated: they must follow their source in every cycle

A gated register lies behind the tree to its gate, the gate and the gate's
own tree, about 0.6 ns further from the root than a free register at the
slow corner.
The partition's tree builder balances its gated branches itself. In the top,
each quarter with gates and the AXI clock feed two buffers, one for the free
registers and one, ahead of the quarter's tap, for the gates. The two
branches are built apart and padded apart to the partitions' insertion.
The trees behind each gate are built without the buffer spacing of the
free trees, since a gate's sinks are few and close, and a deep tree there
put the gate's clock pin up to 0.8 ns ahead of its registers, which the
enable lost. Release 1.1 held the gated branch 0.15 ns after the free one
for the partitions' inputs at the fast corner. That lag cost hold buffers
into the gated registers and skew, and the inputs meet hold without it
(run record "Hold buffers of the top").

Port budgets
------------

The top's port budgets count from the mean clock arrival at the registers on
the port paths, as sign-off counts them, because the chip balances the
matrix's and the serializers' clocks to ours. The AXI budgets count from
``axi_aclk`` at its pin, since the AXI master is clocked by it.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - left for the block after 0.25 ns uncertainty
   * - ``drain_valid``, ``drain_hit`` in
     - 4.2 ns
     - 3.88 ns
   * - ``drain_ready`` out
     - 4.2 ns
     - 3.88 ns
   * - ``lane_data`` out
     - 3.3 ns
     - 4.78 ns
   * - ``lane_ready`` in
     - 3.6 ns
     - 4.48 ns
   * - ``s_axi_*`` in and out
     - 7.5 ns against ``axi_aclk``
     - 8.92 ns
   * - ``bx_strobe``, ``rst_n`` in
     - 3.0 ns
     - 5.08 ns

Every top port path starts or ends at a register next to its pin, so that
the budget covers one port buffer, the wire to the partition pin and the
partition's own input or output register.

The partition's port budgets are our own. One constraint set serves all four
instances and allows for the difference in clock arrival between them. It is
rebudgeted once, from the first flat timing with extracted parasitics.

Resets
------

``rst_n`` is the core reset, active low and synchronous to ``clk_core``. The
top registers it at the west edge and sends it through a fixed pipeline to
each partition's ``rst_n`` pin, where a local register drives the flops'
reset pins through a tree timed by recovery and removal. A reset gate holds
every reset pin inactive while ``test_mode`` is 1, so the reset registers
shift in the chains without clearing them. The lockup latches have their
reset tied inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 16 cycles of ``clk_core``
     - west register, reset pipeline and local register (5 cycles), then the
       configuration, BX and hold limit pipelines and the divider, with
       margin
   * - ``s_axi_aresetn``
     - 2 cycles of ``axi_aclk``
     - AXI interface state and its reset register

``s_axi_aresetn`` resets only the AXI interface state. The configuration and
the counters are kept and the readout goes on. An AXI access that was
accepted before or during a core reset is answered with SLVERR after it and
has no effect.

While ``RUN`` is 0 the drain ports still take hits and discard them, so that
hits queued in the matrix during configuration are never filed under a later
crossing. ``drain_ready`` is 0 during reset and otherwise only while the
port's buffer is full, as under load when eight pairs share one write per
cycle. ``IDLE`` is set only after
``RUN`` = 0 has reached every partition and every partition's empty status
has come back, so a hit taken just before ``RUN`` fell is always counted.

Sizes
-----

Sizes are counted in logic cells. These are all cells of the synthesized
netlist but buffers and ties, so each SRAM counts as one cell, and so does
each partition instance in the top. Sign-off's size check counts the same
cells without the SRAMs and the partition instances, 2 cells fewer in the
partition and 8 fewer in the top. The requirements estimated 17,000 cells
per partition and 10,000 for the top.

Synthesis of the clock-gated RTL at ``OPEN_CORES`` = 4 gives 17,670 logic
cells for the partition and 14,839 for the top, and these are the planned
sizes. The partition is 4% over its estimate and the top 48% over its own.
Release 1.0 had 21,332 and 19,276 logic cells. The sign-off configuration
plans 34,000 and 20,000 cells, twice the estimates, and its size check fails
above 1.5 times that. The partition is 16,330 cells below 34,000 and the top 5,161
cells below 20,000.

The tables split each level by unit. ``make unit-sizes`` synthesizes the
level again with the same settings and every module kept, in two ways, and
sets the level's own synthesis beside them.

* Across borders. Logic is optimized over the module borders and the cells
  are grouped into the modules afterwards. The partition's units add up to
  17,671 logic cells, one more than its own synthesis, with 151 more
  buffers at the kept ports. The top's units add up to 14,839, the same as
  its own synthesis, with 135 more buffers.
* Borders kept. Nothing crosses a module's ports, so each unit is built as
  written, where it stands. The partition's units add up to 17,936 cells,
  266 (1.5%) above its own synthesis, and the top's to 14,683, 156 (1.1%)
  below it. Flat synthesis can restructure and copy logic over the
  borders, and here that saves cells in the partition and costs cells in
  the top. The report of ``make unit-sizes`` gives no slack, so we cannot
  say how much spare time at the clock either way leaves, and we have not
  traced the difference further.

Where logic is merged over a border, the first way puts its cells into one
of the modules. The partition's own logic (its input registers, empty
status, local reset and its gate) then holds 1,081 cells against 106 with
borders kept, and the region writers hold 3,523 against 4,285. The report
does not show where the merged cells connect, so the writers' smaller
figure only suggests that many of them are writer logic. Registers are
flip-flops and latches, without the SRAMs.

Each unit's figures include its clock gates, one cell each with borders
kept, 417 in the partition and 34 that the report lists in the top, with
the register block's 13 other gates counted inside its configuration
pipelines, register file and AXI slave.

The figures of this section come from ``make unit-sizes THREADS=4`` at
commit ``e9f9d51``, whose report also gives each level's own synthesis.

.. list-table:: Partition by unit
   :header-rows: 1

   * - unit
     - instances
     - logic cells across borders
     - logic cells, borders kept
     - registers
   * - drain port
     - 16
     - 1,874
     - 1,872
     - 848
   * - region writer
     - 2
     - 3,523
     - 4,285
     - 1,122
   * - region buffer wrapper (SRAM)
     - 2
     - 2
     - 2
     - 0
   * - clusterer
     - 2
     - 5,092
     - 5,441
     - 2,150
   * - encoder
     - 2
     - 3,437
     - 3,459
     - 792
   * - merge node
     - 1
     - 2,460
     - 2,571
     - 665
   * - drop counters
     - 1
     - 194
     - 192
     - 64
   * - input registers, empty status, local reset and gate
     - 1
     - 1,081
     - 106
     - 48
   * - lockup latch
     - 8
     - 8
     - 8
     - 8
   * - total
     -
     - 17,671
     - 17,936
     - 5,697

The two clusterers take 29% of the partition, the two writers and the two
encoders about a fifth each, the merge node 14% and the drain ports 11%.

.. list-table:: Top by unit
   :header-rows: 1

   * - unit
     - instances
     - logic cells across borders
     - logic cells, borders kept
     - registers
   * - level-1 merge node
     - 2
     - 5,290
     - 5,076
     - 1,340
   * - level-2 merge node
     - 1
     - 2,590
     - 2,539
     - 675
   * - framer
     - 1
     - 3,835
     - 3,944
     - 641
   * - register block
     - 1
     - 1,518
     - 1,507
     - 956
   * - lane FIFO, with its SRAM wrapper
     - 4
     - 1,308
     - 1,344
     - 640
   * - BX counter, with its pipelines to the partitions
     - 1
     - 142
     - 143
     - 119
   * - hold limit pipeline
     - 4
     - 96
     - 96
     - 96
   * - reset pipeline
     - 1
     - 20
     - 22
     - 16
   * - clock divider and clock mux
     - 1 + 1
     - 3
     - 3
     - 1
   * - partition (black box)
     - 4
     - 4
     - 4
     - 0
   * - top's own logic
     - 1
     - 33
     - 5
     - 0
   * - total
     -
     - 14,839
     - 14,683
     - 4,484

.. list-table:: Register block by part
   :header-rows: 1

   * - part
     - logic cells across borders
     - logic cells, borders kept
   * - register file
     - 523
     - 518
   * - AXI slave
     - 223
     - 239
   * - count pipelines from the partitions
     - 260
     - 260
   * - count return clock gates
     - 4
     - 4
   * - configuration pipelines to the partitions
     - 192
     - 196
   * - other pipelines and glue
     - 316
     - 290

The top's 14,839 cells are about one and a half times its estimate, and the
merge levels take over half of them.

* The three merge nodes take 53% (7,880 cells). Each holds five copies of
  its record of 125 or 126 bits (the two-entry skid buffer of each input
  and the output register), about 670 registers in all. The heads and the
  output register have a 2:1 selection in front of each bit, and the skid
  entries, which load from their input only, have none. A node costs 2,590
  to 2,655 cells in the top and 2,460 in the partition.
* The framer takes 26% (3,835 cells). It shifts each item of up to 120 bits
  by the fill of the open 64-bit block, a shifter over 184 bits, and
  stripes the closed blocks over the lanes. It has 641 registers.
* The register block takes 10% (1,518 cells). Its register file with the
  read selection is 523 cells and the AXI slave 223. The configuration
  pipelines to the partitions are 192 cells with their eight clock gates.
  The count pipelines keep only their first stage (260 registers). Their
  last stage (256 count bits on the four count return gates and 4 empty
  flags) lies in the block's own logic and makes up most of the 316 cells
  of other pipelines and glue.
* The four lane FIFOs take 9% (1,308 cells). Each has 160 registers, most
  of them the 64-bit capture register and the 66-bit ``lane_data``
  register. The SRAM wrappers are 2 cells each with borders kept.
* The BX counter, the hold limit and reset pipelines, the clocks, the four
  partition instances and the top's own logic take the last 2% (298
  cells).

Partition floorplan
-------------------

The partition is 1740 um wide: 32 columns of 55 um less a 20 um channel,
which is 3625 sites of 0.48 um. Its height comes from 53% utilization of
standard cells and macros over the core.

We size the rows from the synthesized netlist. Its cells with their scan
twins take 490,160 um2, and the clock tree, repairs and taps add about 15%
(release 1.1's layout held 564,177 um2 of cells). With the two region
buffers (301,300 um2) the core needs 864,984 um2 at 53%, which is 248.1
rows of 3.78 um over 1740 um, so the core has 249 rows (941.22 um) and the
die is 1740 x 948.78 um with one row of margin at the north and south
edges. Releases 1.0 to 1.1 had 262 rows, sized from the first synthesis
before clock gating.

* The region buffers (685.49 x 219.77 um) sit in the southwest and southeast
  corners, flush with the west, east and south core edges, flipped (MX) so
  that their pin edges face north toward the logic. A 10 um halo on their
  inner sides leaves a channel of 349 um between them. Region 0 (column
  pairs 0 to 7) is in the west half and region 1 in the east half.
* Drain pins are on the north edge in column order. Column pair ``p`` has its
  27 pins inside x = 110p - 10 to 110p + 100 um, clipped to the block.
* The drain registers lie along the north edge. The writers and clusterers
  lie between them and their buffer's pin edge, with the read data
  registers at the DOUT pins.
* The merge node, the counters and the port registers sit in the channel
  between the buffers. All other ports are on the south edge in that
  channel, with ``clk_core`` at its centre.
* Signals use Metal1 to Metal5. The grid is Metal1 rails with Metal5 and
  TopMetal1 straps and a Metal5 macro grid across the buffers' Metal4 supply
  pins. Supply pins are on TopMetal1.

Top floorplan
-------------

The die is 7040 um wide. The partitions are placed at x = 10 + 1760i um,
10 um below the die's north edge, and the top band lies south of them. The
10 um strip along the north edge holds a buffer for each of the top's drain
ports.

* The band is 600 um high. The architecture's first estimate was 350 um, but
  nearly every wire of the band runs along it and the partitions' abstracts
  block every signal layer, so Metal3 and Metal5 overflowed at 350 and 500 um
  (run record "Top band congestion"). The shorter partitions of release 1.2
  change no wire of the band, so the band keeps its height and its place,
  the partitions stand on it as before, and the die's north edge comes
  down with them to 1564.92 um (1614.06 um before).
* ``clk_core`` enters at the southwest corner. A trunk runs along the band,
  100 um below the partitions' pin channels, to its centre and branches as
  an H-tree to each partition's clock pin, so the four instances see trunks
  of equal length. The ``clk_axi`` divider's tap stands beside the divider
  on the trunk's first net.
* The register block, the reset and BX input registers and the scan ports
  are at the west end, with the divider and the clock mux fixed at
  x = 600 um. ``s_axi_*``, ``axi_aclk``, ``bx_strobe``, ``rst_n``,
  ``scan_*`` and ``test_mode`` are on the west edge.
* The level-2 node and the framer sit at the centre in a 160 um gap between
  the FIFO pairs. The four lane FIFOs lie 30 um above the south edge over a
  channel without rows, and each lane's ``lane_*`` pins are on the south
  edge in front of its FIFO at the end away from its pair neighbour, so the
  lane wires leave round that end.
* The level-1 merge nodes are placed freely by the timing-driven placer. In
  the layout of run record "Top band congestion" they settled at about
  x = 2,470 and 4,630 um, between the partitions' pin channels and the
  centre, and not under the partition boundaries that the architecture
  names.
* A soft blockage 60 um deep keeps logic out from under each partition's pin
  channel.
* Signals use Metal1 to Metal5. TopMetal2 straps join the partitions'
  TopMetal1 supply pins and carry the supply along the band. The band has
  TopMetal1 straps at 75.6 um in groups between the partitions' pin
  channels and Metal4 straps at 75.6 um over its whole width, which also
  feed the north strip's rails. It has no Metal5 straps, since Metal5 runs
  along the rails and such straps fed nothing but took tracks. Each band
  TopMetal1 group starts a quarter pitch after the Metal4 straps, because
  where the two coincide neither via stack is built. The north strip has a
  TopMetal2 pair of its own in its upper 7 um.

Spare cells
-----------

Both levels carry spare cells, so that a later functional change can be made on the metal layers
alone. Each set is about 1% of its level's cells and stands in clusters that are fixed before
placement. Every input of a spare is tied low through a tie cell of its own cluster (at most eight
inputs to a tie cell, the kit's fanout limit), every output is open, and spare flops have their
clock, data, scan and reset pins tied, so they hold 0 and stay out of the clock tree and the scan
chains. The repairs may not touch a spare, and their leakage is part of the power figures.

The types are what a small change needs: inverters and buffers to invert, repeat or delay a
signal, two- and four-input NAND and NOR for decodes and compares, AOI21 and OAI21 for a gated term
in one cell, a 2:1 multiplexer for a select, and scan flops for a new state bit.

.. list-table:: Spare clusters
   :header-rows: 1

   * - level
     - region
     - clusters
     - where
   * - partition
     - ``logic0``, ``logic1``
     - 12
     - a grid of six columns (x = 145 to 1595 um, 290 um apart) at y = 330
       and 560 um over each region's writer and clusterer
   * - partition
     - ``drain0``, ``drain1``
     - 6
     - the same columns at y = 800 um, beside the drain-side writers and
       drain registers
   * - partition
     - ``channel``
     - 1
     - x = 870, y = 150 um, at the merge node and the south ports
   * - partition
     - ``counters``
     - 2
     - x = 790 and 950 um, y = 100 um, beside the drop counters
   * - top
     - ``west``, ``node01``, ``centre``, ``node23``, ``east``
     - 30
     - a grid of 15 columns (x = 220 to 6800 um, 470 um apart) at y = 200
       and 420 um over the band
   * - top
     - ``lanes``
     - 3
     - y = 90 um west of the first lane FIFO, in the gap at the centre and
       east of the last, at the lane pins

A grid cluster holds two inverters, a buffer, a NAND2, a NOR2, a NAND4, a
NOR4, an AOI21, an OAI21 and a multiplexer, and every other one a scan flop
as well. Each ``counters`` cluster holds 16 NAND4, four OR4, four AND2, two
inverters and two buffers. The saturating counters need four NAND4, an OR4
and an AND2 for each of the partition's four counts, so either cluster
alone holds the whole change and the two hold it twice over. No spare lies
inside an SRAM's halo, in the partition's pin escape rows, in the top's
north strip or in the channels between partitions, because the rows there
are cut or the halo check forbids it.

.. list-table:: Spare set
   :header-rows: 1

   * - level
     - spare cells
     - tie cells
     - share of the level's cells
   * - partition
     - 256
     - 91
     - 1.0%
   * - top
     - 347
     - 116
     - 1.1%

Static IR drop
--------------

The limit is 3% per rail for the chip. The drops of the two levels add, so we
give each level half: 1.5% in the partition and 1.5% in the top.

Scan
----

Full scan with eight chains per partition. Each top chain runs from its
``scan_in`` port through the same chain of ``u_part0`` to ``u_part3``, as the
RTL wires them, and then west through the top's own segment to its
``scan_out`` port. Every partition chain ends in a lockup latch
(``sg13g2_dllrq_1``), because the instances' clock arrivals differ. Clock
gates are ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en``.

RTL freeze
----------

The RTL is frozen at commit ``ad5e1a2``. Every later change to rtl/ needs a
reason from a report, a review finding or a failing test, named in its
commit message.
