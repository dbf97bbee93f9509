Grenaa-ROP interface
====================

This note gives what is seen at the ports and registers of ``rop_top`` and
``rop_partition``. It is complete enough to write a testbench and a
reference model from. Times are in cycles of ``clk_core`` (8.333 ns) unless
stated otherwise. Every input is sampled on the rising edge of its clock, and
every output changes after that edge.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 120 MHz, and the shift clock in scan shift
   * - ``rst_n``
     - in
     - 1
     - clk_core
     - core reset, active low, synchronous
   * - ``bx_strobe``
     - in
     - 1
     - clk_core
     - bunch-crossing pulse, one cycle high in every three
   * - ``drain_valid[63:0]``
     - in
     - 64
     - clk_core
     - a hit is offered on column pair ``p``
   * - ``drain_hit[1599:0]``
     - in
     - 64 x 25
     - clk_core
     - hit of column pair ``p`` in bits ``[25p+24:25p]``
   * - ``drain_ready[63:0]``
     - out
     - 64
     - clk_core
     - column pair ``p`` takes its hit in this cycle
   * - ``lane_data[263:0]``
     - out
     - 4 x 66
     - clk_core
     - block of lane ``l`` in bits ``[66l+65:66l]``, header in the top two bits
   * - ``lane_ready[3:0]``
     - in
     - 4
     - clk_core
     - the serializer of lane ``l`` takes ``lane_data`` in this cycle
   * - ``axi_aclk``
     - out
     - 1
     - 
     - forwarded ``clk_axi``, 60 MHz, which clocks the AXI4-Lite master
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_aclk
     - AXI interface reset, active low, synchronous
   * - ``s_axi_*``
     - 
     - 
     - axi_aclk
     - AXI4-Lite slave, 8-bit address, 32-bit data (below)
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode: all flops on ``clk_core``, resets held inactive
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - clk_core
     - eight chains, each through ``u_part0`` to ``u_part3`` and then the top's segment

The AXI4-Lite signals are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[7:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[7:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and
``s_axi_rresp[1:0]``. ``awprot`` and ``arprot`` are ignored.

Hits
----

A hit is 25 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[24:17]``
     - row
     - pixel row, 0 to 255
   * - ``[16]``
     - col
     - column within the pair, 0 (west) or 1
   * - ``[15:12]``
     - tot
     - time over threshold
   * - ``[11:0]``
     - ts
     - bunch-crossing timestamp

Column pair ``p`` of the top holds columns ``2p`` and ``2p+1``. Partition
``i`` serves pairs ``16i`` to ``16i+15``, region ``r`` of a partition serves
its pairs ``8r`` to ``8r+7``.

A drain port takes a hit in every cycle in which ``drain_valid`` and
``drain_ready`` are both 1. The matrix offers at most one hit per 4 cycles on
each port, and never two hits of one pixel with one timestamp.
``drain_ready`` comes straight from a register. It is 0 while the partition is
in reset, rises within 8 cycles after the first cycle in which ``rst_n`` is
sampled at 1, and is otherwise 1 whenever the port's two-entry buffer has
room, also while ``RUN`` is 0. A hit taken while ``RUN`` is 0 at the partition, or while its column pair is
masked there, is discarded and counted nowhere. The port decides this at the
handshake and discards the hit itself, so such a hit takes no buffer entry
and no writer cycle. Configuration reaches the
partitions within 8 cycles after the write response that changed it.

Timestamps and the BX count
---------------------------

The block keeps a 12-bit BX count. ``rst_n`` clears it to 0, and each cycle
in which ``bx_strobe`` is sampled at 1 advances it by one, modulo 4096. The
matrix's timestamp counter must be cleared by the same reset and advanced by
the same strobe, so that the first strobe after ``rst_n`` is released takes
both counts from 0 to 1. A hit carries the count of the crossing in which its
pixel fired. It must be taken at its drain port at most 4,064 BX after that
crossing, counted in strobes at ``bx_strobe``. With the delays of section
Bounds its age at the writer then stays below 4080, and an older hit cannot be
told apart from a hit of a crossing 4,096 BX later, as which it may be stored
and sent.

Timestamps are compared modulo 4096 over a half range: ``a`` is older than
``b`` when ``(b - a) mod 4096`` lies in 1 to 2047.

Bins and drops
--------------

Each region keeps 32 bins of 16 hits in its region buffer, bin ``ts[4:0]``
for a hit with timestamp ``ts``. A bin holds hits of one timestamp at a time
and keeps that timestamp's upper bits. The region's read pointer ``rd_ts`` is
the timestamp of the next bin to be read. Bin ``rd_ts`` is read when the
region's BX count has reached ``rd_ts + WINDOW``, and ``rd_ts`` then
advances by one. A hit that a region writer takes is treated as follows,
checked in this order:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the hit's age exceeds the region's lag, or equals it in the cycle in
       which bin ``rd_ts`` is opened (below)
     - dropped, counted as late
   * - the region is 1024 BX or more behind (its lag, below)
     - dropped, counted as overflow
   * - bin ``ts[4:0]`` holds hits of another timestamp, or has been opened
       and not yet read out
     - dropped, counted as overflow
   * - bin ``ts[4:0]`` holds 16 hits
     - dropped, counted as overflow
   * - otherwise
     - stored in the bin

A region's lag is its BX count minus ``rd_ts``, counted exactly and not
modulo 4096, up to 61,440 BX. The window rule, the late rule and the 1024 BX
rule use this lag, so a region that falls 4,096 BX or more behind stays far
behind until it has caught up by opening bins. A region whose lag reaches 61,440 BX (a stall
of about 1.5 ms) stays far behind until ``rst_n``. It drops every hit that it
takes and keeps opening bins as the window and the hold limit allow, so its
watermark still advances and the tree never stops on it.

A hit's age is the region's BX count minus ``ts``, modulo 4096, when the
writer takes the hit. An age of 4080 to 4095 is a hit 1 to 16 BX newer than
the count, and such a hit is never late. Any other hit is late exactly when
its crossing lies before ``rd_ts``, that is, when its age exceeds the lag. A
hit whose age equals the lag in the cycle in which bin ``rd_ts`` is opened
is late too, because it would miss the count handed over. A region 4,096 BX
or more behind has no late hits. The decision compares the age with the
exact lag and never the timestamp with ``rd_ts``, so it holds for every hit
that keeps the age limit of section Timestamps and the BX count.

A region writer takes one hit per cycle, in round-robin order over its column
pairs, starting after the pair served last and with pair 0 after a reset.
The region's BX count is the top's count delayed by the pipelines, and the
window rule sees it two cycles later still, which is the same in every
region. The write of a hit and the read of its
bin cannot meet, because a bin is read only once its timestamp is older than
every hit that can still be stored in it.

Bounds
------

Which hits are late or behind depends on two delays inside the block. A
test may rely on the bounds below, which lie well above what the design
reaches.

.. list-table::
   :header-rows: 1

   * - delay
     - bound
     - design
   * - from a hit's handshake at a drain port to the cycle in which its
       region writer stores or drops it
     - 24 cycles
     - 17 cycles
   * - a region's BX count, as the window rule sees it, behind the count of
       strobes sampled at ``bx_strobe``
     - 16 BX
     - 3 BX

We derive the first from the drain port and the writer. A port takes a hit
only while the second entry of its two-entry buffer is free, so at most one
hit waits ahead of it. The writer grants one of its eight ports in every
cycle, starting after the pair served last, and never waits, because every
hit that it takes is stored or dropped. A port with a hit at the head of its
buffer is therefore served within 8 cycles. The hit ahead leaves within 8
cycles of the handshake, the hit itself within 8 more, and the writer
stores or drops it in the cycle after it has taken it.

The second comes from the BX pipeline. A strobe passes two input registers,
the count register, the two stages of the pipeline to the partitions and the
partition's input register, so a region's count follows it 5 cycles later,
and the window rule sees that count after 2 more cycles. With one strobe in
three cycles, those 7 cycles hold at most 3 strobes.

The testbench checks both at the ports in every run. While ``drain_ready``
of a port is 0 its buffer holds its last two hits, so the older one has not
reached its writer. A hit stored by a region that took no other hit in the
200 cycles before it shows by how much the region's count trailed, since
its bin was not yet open when its age at the handshake already passed the
window.

Clusters
--------

A core is 2 columns by 8 rows inside one column pair: core key ``(pair, row
>> 3)``. The clusterer reads a bin's hits in the order in which they were
stored and gathers them by core. A hit joins the open core of its key, or
opens a new core. ``OPEN_CORES``, the number of cores that can be open at
once, is 4. When that many cores are open and a hit needs a new one, the core that was opened first is closed and sent at once, so a bin with
more cores than that gives two records for one core and loses no hit. At the
end of the bin every open core is closed, in the order in which they were
opened. Each closed core becomes one record.

The hit map of a core has bit ``m = 2 * (row mod 8) + col``. The binary-tree
code covers the 16 bits as a full binary tree: the root covers bits 0 to 15,
each node's first child the lower half of its bits and its second child the
upper half. Visiting the nodes depth-first, first child first, and starting
at the root, every node whose bits are not all zero writes two bits: ``1`` if
its first child has a set bit, else ``0``, then the same for its second child.
Leaves (single bits) write nothing. One hit gives 8 bits, sixteen give 30.
The code is left-aligned in ``rec_map``, its first bit in ``rec_map[29]``,
with zeros after it. The ToT nibbles follow the map from bit 0 upward,
left-aligned in ``rec_tot`` (first in ``rec_tot[63:60]``), zeros after them.

Record link
-----------

Records leave each partition and pass every merge node on this link. The
sender holds a record until ``rec_ready`` takes it, and ``rec_ready`` comes
from a register.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - bits
     - meaning
   * - ``rec_valid``
     - out
     - 1
     - a record is offered
   * - ``rec_ready``
     - in
     - 1
     - the record is taken in this cycle
   * - ``rec_ts``
     - out
     - 12
     - timestamp
   * - ``rec_addr``
     - out
     - 9
     - ``{region, pair[2:0], row >> 3}``. The top's merge levels prepend
       their input index, giving ``{partition[1:0], region, pair[2:0], row >> 3}``
       at the framer
   * - ``rec_map``
     - out
     - 30
     - binary-tree code, left-aligned
   * - ``rec_map_len``
     - out
     - 5
     - code length, 8 to 30
   * - ``rec_tot``
     - out
     - 64
     - ToT nibbles, left-aligned
   * - ``rec_hits``
     - out
     - 5
     - hits in the record, 1 to 16
   * - ``rec_done_ts``
     - out
     - 12
     - watermark: every record with a timestamp not newer than this has been
       taken
   * - ``rec_hold_ts``
     - in
     - 12
     - hold limit: no region opens a bin whose timestamp is newer than this
   * - ``rec_empty``
     - out
     - 1
     - drain buffers, writers, bins, clusterers, encoders and the node hold
       nothing

Records on one link leave in timestamp order. A merge node forwards the
record at input A only when input B holds a record that is not older, or
when B holds none and B's watermark is not older than A's timestamp, and the
same with A and B exchanged. Where both inputs hold records with equal
timestamps, input 0 goes first. A node's watermark is the older of its
inputs' watermarks, held one below the timestamp of any record that it holds.
Watermarks leave reset at 4095, one below timestamp 0.

The framer sets the hold limit to its input watermark plus 1024 and sends it
to every region. A region that has reached the limit opens no further bin
until the watermark moves on. Every record and watermark in the tree then
lies within 1024 BX of every other, inside the half range of the compare,
however slowly the lanes take blocks. A limit that arrives late was computed
from an older watermark, so its travel time only makes it stricter. The
limit never stops a region behind it, so the tree cannot stop on it. A
region whose records cannot leave, because its link is not ready, opens no
bin either, whatever the limit.

Output stream
-------------

The framer packs items back to back into 64-bit data blocks, from bit 63 of
the payload downward. A block that an item does not fill is continued in the
next block.

.. list-table::
   :header-rows: 1

   * - item
     - bits
     - content
   * - timestamp tag
     - 14
     - ``10``, then the 12-bit timestamp
   * - record
     - 12 + map + 4 x hits
     - ``0``, 11-bit address, the code's ``rec_map_len`` bits, then
       ``4 * rec_hits`` ToT bits
   * - end marker
     - 2
     - ``11``, and the rest of the block in which it ends is padding (zeros)

A timestamp tag goes before the first record of every timestamp that differs
from the previous record's, and before the first record after a reset. After
16 cycles in which no record is taken and none is offered, a partly filled
block is closed with an end marker. An empty block gets no marker. With
exactly one free bit left, that bit is set to 1 and the next block is ``1``
followed by 63 zeros, so the marker spans the boundary and a decoder skips
the rest of that next block. Every item has an even length, so the fill of a
block is always even and the one-bit case cannot arise from the record link.
The framer handles it all the same.

Data blocks carry header ``01`` (``lane_data[66l+65:66l+64] = 01``) and go to
the enabled lanes in turn, in lane order, skipping disabled lanes. After a
reset and after a write that changes ``LANE_EN`` the next block goes to the lowest
enabled lane. A lane
whose FIFO is empty sends idle blocks (header ``10``, payload 0). The lane
FIFO holds 256 blocks and a two-block prefetch register. Each cycle in which
``lane_ready[l]`` is 1 the serializer takes ``lane_data`` of lane ``l``, and
the next block (or an idle block) is on the port in the next cycle. A data
block stays on ``lane_data`` until it is taken, and an idle block can be
replaced by a data block in any cycle. When the next lane's FIFO is full, the
framer waits.

A lane starts a read of its FIFO only while at most one block is held past
the FIFO, so with ``lane_ready`` at 1 in every cycle it sends 2 data blocks
in 5 cycles, with idle blocks between them. Takes at least 3 cycles apart
always find the next data block once it has been in the FIFO for 4 cycles.
The serializer takes a block about every 6.2 cycles.

Registers
---------

Addresses are byte addresses of 32-bit words, and an address whose bits 1:0
are not 0 is unlisted. Bits not listed read 0 and
ignore writes. ``wstrb`` is ignored: every write writes the whole word.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CTRL``
     - rw
     - 0
     - bit 0 ``RUN``
   * - 0x04
     - ``WINDOW``
     - rw
     - 16
     - bits 4:0, BX between a bin's timestamp and its read, 2 to 24
   * - 0x08
     - ``LANE_EN``
     - rw
     - 0xF
     - bits 3:0, one per lane
   * - 0x0C
     - ``STATUS``
     - ro
     - 1
     - bit 0 ``IDLE``
   * - 0x10
     - ``MASK0``
     - rw
     - 0
     - bit ``p`` masks column pair ``p``, pairs 0 to 31
   * - 0x14
     - ``MASK1``
     - rw
     - 0
     - pairs 32 to 63 in bits 31:0
   * - 0x40 + 8k
     - ``OVF[k]``
     - ro
     - 0
     - bits 15:0, overflow drops of region ``k`` (partition ``k >> 1``,
       region ``k & 1``), saturating at 65535
   * - 0x44 + 8k
     - ``LATE[k]``
     - ro
     - 0
     - bits 15:0, late drops of region ``k``, saturating at 65535

``IDLE`` is 1 when ``RUN`` is 0, that value has reached every partition, and
every partition, the merge tree, the framer and the lane FIFOs are empty,
as seen by the register block after the return pipeline. It is evaluated
again for every access.

.. list-table::
   :header-rows: 1

   * - access
     - response
     - effect
   * - read of a listed address
     - OKAY
     - current value
   * - write to ``WINDOW`` or ``LANE_EN`` while ``IDLE`` is 0
     - SLVERR
     - none
   * - write to ``WINDOW`` of a value outside 2 to 24
     - SLVERR
     - none
   * - write of ``RUN`` = 1 while ``LANE_EN`` is 0
     - SLVERR
     - none
   * - write to ``LANE_EN`` of 0 while ``RUN`` is 1
     - SLVERR
     - none
   * - write to ``STATUS``, ``OVF`` or ``LATE``
     - SLVERR
     - none
   * - any access to an unlisted address
     - DECERR
     - none, reads return 0
   * - other writes
     - OKAY
     - value written

The slave handles one access at a time. A write and a read that are both
pending in the same cycle are taken write first, so the read returns the
written value. A write's address and data may come in either order. A counter
read returns the count as it was between 4 and 12 cycles before the
response. A drop in the cycles around the read is counted either in that
read or in the next one, never in both and never in neither. A ``MASK`` write
takes effect in the partitions within 8 cycles after the write response.

Each drop counter counts up to 65535 and then stays at 65535 until ``rst_n``.
Every count below 65535 is exact, so a read of 65535 means 65,535 drops or
more, and a read below it is the number of drops since the reset. The rule
above for a drop in the cycles around a read holds while the count is below
65535.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - clears
     - keeps
   * - ``rst_n`` low
     - 16 cycles of ``clk_core``
     - every register on ``clk_core``: configuration, counters, BX count,
       bins, merge tree, framer, lane FIFOs. It holds ``axi_aclk`` low.
     - the AXI interface state
   * - ``s_axi_aresetn`` low
     - 2 cycles of ``axi_aclk``
     - the AXI interface state (handshakes in progress)
     - configuration, counters and readout, which go on

The top samples ``rst_n`` at its west edge and sends it through a pipeline
to the partitions. From the fifth cycle in which ``rst_n`` is sampled at 0
until the reset has passed that pipeline, ``drain_ready`` is 0,
``lane_data`` carries idle blocks and ``axi_aclk`` stays low. ``axi_aclk`` starts with a rising edge 2
cycles after the first cycle in which ``rst_n`` is sampled at 1, and
at power-up ``s_axi_aresetn`` must stay low for its minimum length after
that first edge. It may stay high through every later core reset.
An AXI access of which any handshake (AW, W or AR) was taken before or
during a core reset, and which is not yet answered, is answered after the
reset with SLVERR and has no effect. A response already offered
(``bvalid`` or ``rvalid`` at 1) stays as it is until it is taken. While
``s_axi_aresetn`` is low, ``awready``, ``wready``, ``arready``, ``bvalid``
and ``rvalid`` are 0. An access that the core side was still carrying out
when ``s_axi_aresetn`` fell completes in the core without a response.

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``clk_core`` runs at
25 MHz. Every flop then shifts on ``clk_core``, no reset pin is active and
each chain of the top runs through the same chain of ``u_part0`` to
``u_part3`` and then through the top's own segment to its ``scan_out`` port.
Every partition chain ends in a lockup latch, open while ``clk_core`` is
low.

Partition ports
---------------

``rop_partition`` has the record link above and these ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_n``
     - in
     - 1, 1
     - clock and core reset from the top's reset pipeline
   * - ``drain_valid``, ``drain_hit``, ``drain_ready``
     - in, in, out
     - 16, 400, 16
     - column pairs ``16i`` to ``16i+15`` of the top, local pair ``q`` in
       bits ``[25q+24:25q]``
   * - ``bx_strobe``, ``bx_bcid``
     - in
     - 1, 12
     - BX pulse and BX count from the top, through pipelines of equal depth
   * - ``cfg_run``, ``cfg_window``, ``cfg_mask``
     - in
     - 1, 5, 16
     - configuration from the top
   * - ``cnt_overflow``, ``cnt_late``
     - out
     - 32, 32
     - drop counts of region ``r`` in bits ``[16r+15:16r]``, saturating at
       65535
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
