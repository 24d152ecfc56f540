Worsted-STS interface
=====================

This manual defines what is seen at the ports and registers of the stripe
tile scheduler ``sts``. It is the reference from which the testbench and the
reference model are written. Clocking, the pipeline and the floorplan are in
the specification.

Conventions
-----------

Every handshake is valid/ready in the AXI sense. A transfer takes place on a
rising edge of the port's clock where both are high. Once valid is high it
stays high, with its payload unchanged, until the transfer. Bit 0 is the least
significant bit. Pixel ``i`` of a beat occupies bits ``[W*i+W-1 : W*i]``,
where ``W`` is 12 for RAW12 and 16 for YUV 4:2:2, and pixel 0 is the leftmost.
Memory is little-endian: pixel ``c`` of a RAW12 row starts at bit ``12*c`` of
the row, and pixel ``c`` of a YUV row at byte ``2*c``.

Ports
-----

Clocks and resets
^^^^^^^^^^^^^^^^^

============== === ===== ==================================================
port           dir width description
============== === ===== ==================================================
core_clk       in  1     1.0 GHz, southwest corner
ring_clk       in  1     100 MHz register ring clock, asynchronous
rst_n          in  1     reset of core_clk, half_clk and qtr_clk, active low
ring_rst_n     in  1     reset of ring_clk, active low
half_clk_out   out 1     half_clk, the clock of every ``rd_axi_`` and ``wr_axi_`` port
qtr_clk_out    out 1     qtr_clk, the clock of every ``desc_`` port
============== === ===== ==================================================

``half_clk`` and ``qtr_clk`` are ``core_clk`` divided by 2 and by 4 on the
block. They rise on ``core_clk`` rising edges, and their high phase is that of
``core_clk``. Their phase is fixed from the release of ``rst_n``: the first
rising edge of ``qtr_clk_out`` after the release falls on the core edge given
in the specification, and every fourth core edge after it is a ``qtr_clk``
edge and every second a ``half_clk`` edge. The outputs keep running while
``rst_n`` is low, apart from the gaps of the reset sequence, and no period
is ever shorter than its nominal value.

``rst_n`` is also the interface reset (ARESETn) of the AXI, ISP and
descriptor ports. The NoC adapter, the ISP and the sensor receivers must be
reset with it. ``ring_rst_n`` resets the ring node alone. Both resets pass a
two-flop synchronizer, so the valid and ready outputs fall a few cycles of
their port's clock after the reset input falls (the specification gives the
sequence), and hold low until the release sequence ends. A partner must not count on a transfer in those first
cycles.

Scan
^^^^

============ === ===== ================================================
port         dir width description
============ === ===== ================================================
scan_mode    in  1     test mode: dividers bypassed, every clock gate open
scan_en      in  1     shift enable
scan_in      in  8     chain inputs; chains 0 to 6 on core_clk, chain 7 on ring_clk
scan_out     out 8     chain outputs, low while ``scan_en`` is low
============ === ===== ================================================

In functional operation ``scan_mode``, ``scan_en`` and ``scan_in`` are held
low. The scan flops have only an inverting output, so every stage of a chain
inverts: ``scan_out`` shows the shifted pattern inverted where the chain has
an odd number of flops. Chain lengths follow from the flop count and are
given by the scan stage.

AXI4 read master (north edge, half_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== === ===== ==========================================
port            dir width description
=============== === ===== ==========================================
rd_axi_arvalid  out 1
rd_axi_arready  in  1
rd_axi_araddr   out 40    byte address, a multiple of 32
rd_axi_arlen    out 8     beats less one, at most 11
rd_axi_rvalid   in  1
rd_axi_rready   out 1
rd_axi_rdata    in  256
rd_axi_rresp    in  2     OKAY (0) or an error (2, 3)
rd_axi_rlast    in  1
=============== === ===== ==========================================

AXI4 write master (north edge, half_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== === ===== ==========================================
port            dir width description
=============== === ===== ==========================================
wr_axi_awvalid  out 1
wr_axi_awready  in  1
wr_axi_awaddr   out 40    byte address, a multiple of 32
wr_axi_awlen    out 8     0 or 15
wr_axi_wvalid   out 1
wr_axi_wready   in  1
wr_axi_wdata    out 256
wr_axi_wstrb    out 32    byte strobes
wr_axi_wlast    out 1
wr_axi_bvalid   in  1
wr_axi_bready   out 1
wr_axi_bresp    in  2     OKAY (0) or an error (2, 3)
=============== === ===== ==========================================

The masters have no ID, size, burst-type, cache, protection or user signals.
The NoC adapter supplies the AXI4 defaults for them: ID 0, a size of 32
bytes and INCR bursts. With a single ID, read data and write responses
return in request order.

ISP feed and return (east edge, core_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== === ===== ==============================================
port            dir width description
=============== === ===== ==============================================
isp_feed_valid  out 1
isp_feed_ready  in  1
isp_feed_data   out 96    8 RAW12 pixels
isp_feed_user   out 3     bit 0 first beat of a row, bit 1 first beat of a tile,
                          bit 2 the tile is the last of its tile row
isp_ret_valid   in  1
isp_ret_ready   out 1
isp_ret_data    in  128   8 YUV 4:2:2 pixels (Y in bits 7:0 of each pixel)
isp_ret_user    in  2     bits 1:0 of ``isp_feed_user`` of the matching input beat
=============== === ===== ==============================================

Descriptors (west edge, qtr_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== === ===== ====================================
port            dir width description
=============== === ===== ====================================
desc_in_valid   in  1     line-done descriptor from the sensor receivers
desc_in_ready   out 1
desc_in_data    in  64
desc_out_valid  out 1     tile-done descriptor
desc_out_ready  in  1
desc_out_data   out 64
=============== === ===== ====================================

Register ring (west edge, ring_clk)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============== === ===== ====================================
port            dir width description
=============== === ===== ====================================
ring_in_valid   in  1     a flit is in the incoming slot
ring_in_flit    in  64
ring_out_valid  out 1     a flit is in the outgoing slot
ring_out_flit   out 64
=============== === ===== ====================================

The ring has no back-pressure: one slot passes every ``ring_clk`` cycle.

Timing at the ports
^^^^^^^^^^^^^^^^^^^

Every input is sampled by a register of its port's clock, and every output
leaves a register of that clock, except that the ready inputs of the sending
ports (``isp_feed_ready``, ``rd_axi_arready``, ``wr_axi_awready``,
``wr_axi_wready``, ``desc_out_ready``) act on their output registers in the
same cycle. Budgets outside the block are 0.9 ns (AXI), 0.4 ns (ISP), 2.0 ns
(descriptors) and 5.0 ns (ring). The NoC adapter and the sensor receivers are
clocked by the forwarded clocks, so the AXI and descriptor budgets count from
``half_clk_out`` and ``qtr_clk_out`` at their pins. The ISP and ring budgets
count from the mean arrival of ``core_clk`` and ``ring_clk`` at the port
registers.

Image geometry
--------------

A frame of ``W`` by ``H`` RAW12 pixels is cut into stripes of 112 rows and
each stripe into tiles of 256 columns. ``W`` is ``256*WIDTH_TILES`` with
``WIDTH_TILES`` from 1 to 63, and ``H`` is from 9 to 8191. Stripe ``s``
covers frame rows ``112*s`` to ``112*s+111``; the last stripe may be partial.

The ISP sees each tile as 128 rows of 272 columns, sent row by row, 34 beats
a row, 4,352 beats a tile. Tile row ``r`` (0 to 127) is frame row
``y = 112*s + r - 8``, mirrored at the frame edges without repeating the
edge row: a row ``y < 0`` reads row ``-y``, and a row ``y > H-1`` reads row
``2*(H-1) - y``. The reflection is repeated until the row lies in the frame,
which matters only for frames of fewer than 120 rows or for a last stripe of a
few rows, so every read stays inside the frame buffer. Tile column ``k`` (0 to 271) is frame column
``x = 256*t + k - 16`` for tile ``t``. For ``t = 0`` a column ``x < 0``
reads column ``-x``, so the first two beats of each row carry columns 16
down to 1.

The ISP returns the same 128 rows of 272 YUV pixels. Its outputs are used
for frame rows ``112*s`` to ``112*s+111`` below ``H`` and, in the columns,
for ``x`` from ``256*t - 8`` to ``256*t + 247``, because the 8 columns at
each side of the 272 lack filter context. The first tile of a tile row
writes no column left of 0, and the last tile also writes its columns
``W-8`` to ``W-1``, which the ISP computes with its own mirrored right
margin; bit 2 of ``isp_feed_user`` marks that tile. Over a tile row every
output column is therefore written exactly once.

Read traffic
------------

Each tile row of 256 new columns is 384 bytes at
``IN_BASE + y*IN_STRIDE + 384*t``, read as one INCR burst of 12 beats, or as
two bursts where it crosses a 4 KB boundary (the first ending on the
boundary). Rows are requested in tile order and, within a tile, in row order.
A row is requested only when a line-bank row slot is free, so at most 40
rows (80 bursts) are outstanding. ``rd_axi_rready`` may fall at any time.

A beat with an error response is written like any other, and the tile is
reported with the read-error flag in its tile-done descriptor.

Write traffic
-------------

Output row ``y`` of tile ``t`` is written at
``OUT_BASE + y*OUT_STRIDE + 512*t``. A middle tile covers bytes ``-16`` to
``495`` of that span, in two bursts:

- a single beat at byte ``-32`` with the upper 16 strobes set (omitted for
  the first tile of a tile row), then
- 16 beats at byte 0, all strobes set except the upper 16 of the last beat
  (set for the last tile of a tile row).

Rows are written in tile order and, within a tile, in row order, and
bursts in the order above. ``OUT_BASE`` and ``OUT_STRIDE`` are multiples of
512 bytes, so no burst crosses a 4 KB boundary. The W beats of a burst may
be presented before its AW handshake, as AXI4 allows. Two tiles of one
head write disjoint strobes of the beat that they share, one after the
other.

A write error response is reported with the write-error flag of the tile.
The tile-done descriptor is sent after the later of the tile's last write
response and its last ISP return beat, since framing covers the whole tile.
``wr_axi_bready`` is low while the unit cannot record a tile's end, so a
partner must not assume it is always high.

Line-done descriptors
---------------------

============ ======= ==========================================
bits         field   meaning
============ ======= ==========================================
15:0         line    frame row whose capture has ended
31:16        frame   frame number, counting up by one, wrapping
33:32        head    sensor head, 0 to 3
63:34        \-      reserved, written as zero and ignored
============ ======= ==========================================

Each head expects its lines in order, from line 0 of a frame. A descriptor
whose line is not the next expected one is counted in ``LINE_ERRORS`` and
then taken as the head's current line, so a repeated line never advances the
count and a skipped line is not waited for. Line 0 starts a frame, and
stripes of the previous frame that had not become ready are dropped and
counted in ``LINE_ERRORS``. Lines at or beyond ``H`` are counted and
ignored.

Stripe ``s`` becomes ready when its last needed row,
``min(112*s + 119, H - 1)``, has arrived. It then enters the head's stripe
queue with its frame number, its address set (frame bit 0) and its deadline,
which is the time counter plus ``DEADLINE``. The queue holds
``QUEUE_DEPTH`` stripes (6 in this build), and a stripe leaves it when its
last tile is issued. The frame number of a stripe is that of the descriptor
that completes it. ``desc_in_ready`` falls in the ``qtr_clk`` cycle after a
queue becomes full and stays low while it is full. A stripe that finds its
queue full enters it when an entry frees. At the stated frame rates no queue
fills. An unexpected line 0 counts
once in ``LINE_ERRORS``, plus once for each stripe of the previous frame that
it drops.

Tile-done descriptors
---------------------

============ ============ ==================================================
bits         field        meaning
============ ============ ==================================================
7:0          tile         tile column ``t``
15:8         stripe       stripe ``s``
31:16        frame        frame number from the line-done descriptors
33:32        head
34           read error   a read beat of the tile had an error response
35           write error  a write response of the tile had an error response
36           framing      the ISP return broke the row or tile framing
63:37        time         bits 26:0 of the time counter when the tile ended
============ ============ ==================================================

Tiles of one head end in issue order. The descriptor is sent within 8
``qtr_clk`` cycles of the end of the tile (see Write traffic), and queues
while ``desc_out_ready`` is low.

The stitch unit counts return beats by position and never realigns. After a
lost or extra ISP beat every later tile reports a framing error until
``rst_n``, because the ISP port is reset only with the block.

Tile order
----------

A head's tiles are issued in stripe order, and within a stripe from tile
column 0 upwards. At each issue the scheduler compares the next tile of
every enabled head with a ready stripe:

1. A head is eligible if its ``CREDIT`` is at least ``TILE_COST``.
2. If any head is eligible, the eligible head with the least slack wins;
   otherwise the head with the least slack wins. Slack is the deadline less
   the time counter, as a signed 32-bit difference.
3. Ties go to the lower head number.

On issue the winner's ``CREDIT`` falls by ``TILE_COST``, stopping at zero.
In every ``qtr_clk`` cycle in which the time counter is a multiple of 1,024,
each head's ``CREDIT`` rises by ``CREDIT_INC``, stopping at ``CREDIT_MAX``. A tile is issued only when the
fetch, feed and stitch units all have room in their tile queues. The
tile's addresses are taken from its stripe's address set at issue.

Register ring flits
-------------------

========= ========= ==========================================================
bits      field     meaning
========= ========= ==========================================================
31:0      data      write data, or read data in a response
47:32     address   register word address
55:48     node      target node in a request, responding node in a response
56        write     1 for a write
57        response  1 for a response
58        retry     the target was busy; the requester must send again
59        error     in a response: address not mapped, or write to a read-only register
63:60     tag       requester's tag, returned in the response
========= ========= ==========================================================

This block's node number is 0x10. A request flit for node 0x10 with
``response`` and ``retry`` low is taken into the node's mailbox when the
mailbox is empty, and its slot leaves the node empty. When the mailbox is
busy the flit is passed on as a retry answer. Every other flit is passed on
unchanged, one ``ring_clk`` cycle later. A response is sent in the first
empty slot after the access completes, with ``node`` 0x10 and the request's
address, write flag and tag; a write response carries the written data.

A retry answer is the request flit with ``response`` and ``retry`` set and
``error`` low. For a read, the data field of a retry answer is undefined. While ``ring_rst_n`` is low, flits still pass through the node.
After ``ring_rst_n`` the node answers every request for it with ``retry``
until the register side is out of reset and its previous access, if any,
has ended. A request in the mailbox when ``rst_n`` is asserted is answered
with ``retry`` once the register side is back, never with data.

Registers
---------

Registers are 32 bits and live in the ``qtr_clk`` domain. Bits not listed
read as zero and ignore writes. Every register resets to zero.

Global registers
^^^^^^^^^^^^^^^^

======= ============ ==== =======================================================
address name         type fields
======= ============ ==== =======================================================
0x000   ID           RO   31:8 block code 0x535453; 7:4 full-layer revision; 3:0 metal revision; reads 0x53545320
0x001   CTRL         RW   3:0 head enable; a disabled head's descriptors are still taken, but its tiles are not issued
0x002   TILE_COST    RW   15:0 credit taken by a tile
0x003   TIME         RO   time counter, ``qtr_clk`` cycles since reset
0x004   STATUS       RO   3:0 head has a ready stripe; 11:8 tiles in flight
======= ============ ==== =======================================================

``ID`` names the block and its revision. Bits 31 to 8 hold the block's
code, 0x535453 (``STS`` in ASCII). Bits 7 to 4 count full-layer revisions,
which change any layer, and bits 3 to 0 count metal revisions, which change
only metal and via layers of a full-layer revision; both start at 0.
Software tells releases apart by this byte:

======== ======================= =============
release  revision byte (7:0)     ``ID``
======== ======================= =============
1.0-1.2  0x01                    0x53545301
1.3      0x02                    0x53545302
2.0      0x20 (full 2, metal 0)  0x53545320
======== ======================= =============

In releases 1.0 to 1.3 the byte was a single release number; the two fields
apply from release 2.0 on. A later metal revision of release 2.0 reads
0x53545321, then 0x53545322, and so on.

Head registers
^^^^^^^^^^^^^^

Head ``h`` has its registers at ``0x010 + 0x010*h`` plus the offset below.
Address set ``n`` (0 or 1) is used by frames whose number has bit 0 equal
to ``n``.

====== ============= ==== ====================================================
offset name          type fields
====== ============= ==== ====================================================
0x0    IN_BASE0_LO   RW   31:5 input base of set 0, bits 31:5
0x1    IN_BASE0_HI   RW   7:0 input base of set 0, bits 39:32
0x2    IN_BASE1_LO   RW   31:5
0x3    IN_BASE1_HI   RW   7:0
0x4    OUT_BASE0_LO  RW   31:9 output base of set 0, bits 31:9
0x5    OUT_BASE0_HI  RW   7:0
0x6    OUT_BASE1_LO  RW   31:9
0x7    OUT_BASE1_HI  RW   7:0
0x8    IN_STRIDE     RW   23:5 input row stride in bytes
0x9    OUT_STRIDE    RW   23:9 output row stride in bytes
0xA    GEOMETRY      RW   5:0 ``WIDTH_TILES``; 28:16 ``H``
0xB    DEADLINE      RW   deadline budget in ``qtr_clk`` cycles
0xC    CREDIT_CFG    RW   15:0 ``CREDIT_INC``; 31:16 ``CREDIT_MAX``
0xD    CREDIT        RO   15:0 current credit
0xE    LINE_ERRORS   RC   15:0 line errors, stopping at 0xFFFF; 16 ``OVERFLOW``; any access clears both
0xF    QUEUE         RO   3:0 stripes queued; 14:8 next stripe; 28:16 last line
====== ============= ==== ====================================================

A head's ``GEOMETRY``, strides and deadline may be written only while it is
disabled. ``GEOMETRY`` and the strides apply to every tile issued after the
write, queued stripes included, and ``H`` to every line-done descriptor taken
after it. Address set ``n`` of a head may be rewritten once the tile-done
descriptor of the last tile of the last frame that used it has been seen,
and must hold its new value before line 0 of the next frame that uses it
arrives. A tile takes its addresses at issue, so a write outside these rules
changes only tiles issued after it.

``LINE_ERRORS`` counts the head's line errors (see Line-done descriptors), at
most one in each ``qtr_clk`` cycle, and stops at 0xFFFF. ``OVERFLOW`` is set in
the cycle after a line error finds the count at 0xFFFF, and holds until the
next access to the register. Any access, read or write, clears the count and
``OVERFLOW`` whatever the write data, and a read returns the values that it
clears. A line error in the cycle of the access starts the new count at 1, so
software polls the register by reading alone and loses no error between two
reads. A write response carries the written data, as for every register, so
the count that a write clears is not seen.

Change history
^^^^^^^^^^^^^^

Release 2.0 changes only ``ID``, to 0x53545320, whose low byte now holds a
full-layer and a metal revision (see Global registers). It keeps release
1.3's ``LINE_ERRORS``, and every port and every other register of release
1.3.

Release 1.3 changes ``LINE_ERRORS`` and ``ID``, and nothing else at the ports
or in the register map. In releases 1.0 to 1.2 only a write cleared
``LINE_ERRORS``, a line error in the cycle of that write was lost, bit 16 read
as zero and ``ID`` read 0x53545301. A saturated count could not be told from a
count of 65,535, and the errors between a read and its clearing write were
lost unseen. Software that reads and then writes the register, as for
release 1.2, still works and loses the errors between the two accesses as
before. From release 1.3 on it should read alone.

Where requests meet
-------------------

============================ ==================================================
resource                     outcome
============================ ==================================================
overlap store of a head      Row ``r``'s two old beats are read at the start of
                             row ``r``; its two new beats are written in the
                             first free cycles of row ``r+1``. The read of an
                             address always comes a whole tile before the
                             write to it, so every read returns the previous
                             tile's columns.
line bank, read and write    The feed's read wins. A write waits in its bank's
                             four-entry queue, and ``rd_axi_rready`` falls
                             while any queue has two or fewer free entries.
line-bank row slot           A slot is read only after its last word is
                             written, and written only after the feed has read
                             it, so the order of the two is fixed.
staging SRAM                 Each SRAM alternates a write slot and a read slot.
                             An ISP word that meets its SRAM's read slot waits
                             one cycle in a holding register; the read is
                             never delayed.
ring mailbox                 A request that finds it busy is passed on as a
                             retry answer; the request in the mailbox completes.
register write and tile      A tile copies its addresses at issue; a write in
                             the same ``qtr_clk`` cycle as the issue is seen
                             by the next tile only.
register read and write      One access at a time through the mailbox, so
                             their order is the ring's.
scheduler choice             Least slack among heads with credit, else least
                             slack; equal slack goes to the lower head.
line-done, two heads         One descriptor a cycle. A descriptor changes only
                             its own head's state, but a full queue of any
                             head holds every head's descriptors.
LINE_ERRORS access and count The access returns the count and ``OVERFLOW`` of
                             its cycle and clears both. A line error in the
                             same cycle starts the new count at 1 with
                             ``OVERFLOW`` clear, also when it finds the count
                             at 0xFFFF (release 1.3).
LINE_ERRORS and ring reset   A read of ``LINE_ERRORS`` whose response a ring
                             reset cuts has cleared the register, so its counts
                             are lost.
============================ ==================================================
