Worsted-STS specification
=========================

Worsted-STS (``sts``) is the stripe tile scheduler of a four-head inspection
camera processor. The sensor heads write RAW12 frames into DDR, and one image
signal processor (ISP) serves all four of them. The block cuts each frame into
tiles of 256 columns by 112 rows as the sensor lines arrive, chooses which
head's tile the ISP takes next, feeds that tile with its filter margins to the
ISP at 8 pixels a cycle, and writes the ISP's YUV 4:2:2 output back in place
in DDR. It is one flat ASAP7 block of about 48,000 cells and ten 256 x 128
SRAMs (fakeram_256x128), clocked at 1.0 GHz by ``core_clk``, from which it
divides its own 500 MHz and 250 MHz clocks.

The sensor receivers report every captured line with a line-done descriptor.
Once every row that a stripe needs has arrived, the stripe is queued for its
head. The scheduler issues one tile at a time from the heads' queues, chosen by
deadline slack and DRAM credit, and hands it to the fetch, feed and stitch
units. The fetch unit reads the tile's rows over a 256-bit AXI4 read master
into the line banks. The feed unit sends each row to the ISP together with 16
overlap columns kept from the head's previous tile. The stitch unit takes the
ISP output back, crops the margins and writes the result over a 256-bit AXI4
write master. When the last write of a tile has been acknowledged, a tile-done
descriptor is returned. Configuration and status are reached through a node on
the chip's register ring.

Everything seen at the ports (signals, formats, traffic rules, the register map
and the outcome where requests meet) is defined in the Worsted-STS interface
manual, which this specification does not repeat.

Load
----

The block carries two 25 MP heads at 60 frames a second and two 5 MP heads at
200 frames a second. Frame widths are whole numbers of tiles.

============ =========== ============ ======= ============= ====== ==============
heads        frame       tile columns stripes tiles a frame rate   tiles a second
============ =========== ============ ======= ============= ====== ==============
two of 25 MP 6144 x 4096 24           37      888           60     106,560
two of 5 MP  2560 x 1920 10           18      180           200    72,000
total                                                              178,560
============ =========== ============ ======= ============= ====== ==============

The last stripe of a 4096-row frame holds 64 rows and that of a 1920-row frame
16 rows, but a partial stripe still costs a whole tile time in the feed.

A tile is 128 rows of 34 feed beats, so it occupies the ISP port for 4,352 core
cycles and the feed can take 229,779 tiles a second. The table gives the share
of each channel while a tile streams through at the full feed rate, and its
average share at the stated load.

================= ========= ================================ ================ =============
channel           clock     per tile                         while a tile     at stated load
                                                             streams
================= ========= ================================ ================ =============
ISP feed          core_clk  4,352 beats                      100%             77.7%
AXI read data     half_clk  1,536 beats                      70.6%            54.9%
AXI read address  half_clk  128 bursts, more where split     5.9% or more     4.6%
AXI write data    half_clk  1,904 beats (first tile 1,792)   87.5%            66.0%
AXI write address half_clk  224 bursts (first tile 112)      10.3%            7.5%
================= ========= ================================ ================ =============

A tile lasts 2,176 half_clk cycles in the feed. It reads 128 rows of 12 beats.
Each of its 112 kept output rows is written as 17 beats (a one-beat and a
16-beat burst), or 16 on the first tile of a tile row. The write data channel
is therefore the busiest interface, and the 16 margin rows of every tile, which
are not written, are its only slack.

The ISP must be busy at least 98% of cycles while tiles are queued, and the
switch from one tile to the next may cost at most 8 idle feed cycles (0.2% of a
tile).

Tile geometry
-------------

The ISP sees a tile as 128 rows of 272 columns: 16 overlap columns on the left
of the 256 new ones, and 8 margin rows above and below the stripe's 112 rows.
Each row is sent as 34 beats of 8 RAW12 pixels.

Tile row ``r`` of stripe ``s`` is frame row ``y = 112*s + r - 8``. A row
outside the frame is reflected at the edge without repeating the edge row, so
row ``-k`` reads row ``k`` and row ``H-1+k`` reads row ``H-1-k``. The
reflection is repeated until the row lies in the frame, which keeps every read
inside the frame buffer. A second reflection is needed only for frames of at
most 60 rows and for frames of 113 to 116 rows. The rows concerned lie outside
the filter context of every kept row, so their content does not reach the
output.

Tile column ``k`` of tile ``t`` is frame column ``x = 256*t + k - 16``. For
every tile but the first of a tile row, the 16 overlap columns are the last 16
columns of the head's previous tile, kept in that head's overlap store. The
first tile has no previous tile, and its overlap columns are mirrored like rows
(column ``-k`` reads column ``k``), so the first two beats of each row carry
columns 16 down to 1 and the Bayer phase is kept. The right edge of the frame
is not fetched beyond column ``W-1``. Instead the ISP mirrors its own right
margin for the last tile of a tile row, which ``isp_feed_user`` bit 2 marks.

The ISP returns the same 128 x 272 geometry as YUV 4:2:2, 34 beats of
128 bits a row. Its 8 outer columns and rows at each side lack filter context,
so only tile rows 8 to 119 and tile columns 8 to 263 are used. Frame rows from
``H`` on are dropped as well. Each tile thus contributes frame columns ``256*t-8``
to ``256*t+247``, with the two exceptions in the table, and over a tile row
every output column is written exactly once.

================== ================================ ============ ======================================
tile               frame columns written            tile columns bursts a kept row
================== ================================ ============ ======================================
first (``t = 0``)  0 to 247                         16 to 263    16 beats at byte 0
middle             ``256*t-8`` to ``256*t+247``     8 to 263     1 beat at byte -32, 16 beats at byte 0
last               ``256*t-8`` to ``W-1``           8 to 271     1 beat at byte -32, 16 beats at byte 0
only (``W = 256``) 0 to 255                         16 to 271    16 beats at byte 0
================== ================================ ============ ======================================

An output row of a tile spans 512 bytes at ``OUT_BASE + y*OUT_STRIDE +
512*t``. The beat at byte -32 lies in the previous tile's span, and only its
upper 16 strobes (columns ``256*t-8`` to ``256*t-1``) are set. Those are the
columns that the previous tile left unwritten in its own last beat, so two
tiles write disjoint strobes of one beat, one after the other. The output base
and stride are multiples of 512 bytes, so no write burst crosses a 4 KB
boundary. The strobes, addresses and order are defined in the interface
manual, section Write traffic.

Units and pipeline
------------------

Tiles move in order through one pipeline. The scheduler issues a tile when the
fetch, feed and stitch units all have room for it, and pushes its descriptor
(``sts_pkg::tile_desc_t``: head, frame, stripe, tile column, edge flags,
height, addresses and strides) into a four-entry tile queue in each of the
three in the same ``qtr_clk`` cycle. The addresses come from the address set
that the stripe took when it was queued, chosen by bit 0 of its frame number.
No unit reads a configuration register while a tile is in flight, so a
register write or a ring reset never changes a tile that has started.

The fetch unit returns one done entry per tile, in order, when every read beat
of the tile has arrived, with the tile's read-error flag. The stitch unit
returns one done entry per tile, in order, after the tile's last write
response, with its write-error and framing flags. The scheduler pairs the two
entries of its oldest tile in flight and sends the tile-done descriptor.

================= ================= ================== ==================================================
unit              instance          clock              function
================= ================= ================== ==================================================
``sts_clocks``    ``u_clocks``      core_clk           dividers, reset synchronizer and reset sequence
``sts_ring_node`` ``u_ring_node``   ring_clk           register ring node and request mailbox
``sts_regs``      ``u_regs``        qtr_clk            configuration and status registers
``sts_sched``     ``u_sched``       qtr_clk            line-done intake, stripe queues, tile selection,
                                                       tile-done descriptors
``sts_fetch``     ``u_fetch``       half_clk, core_clk AXI4 read master, row addressing, line-bank writes
``sts_linebank``  ``u_linebank``    core_clk           four line-bank SRAMs and their row slots
``sts_feed``      ``u_feed``        core_clk           overlap stores, 128-to-96-bit gearbox, ISP feed
``sts_stitch``    ``u_stitch``      core_clk, half_clk ISP return, crop, staging SRAMs, AXI4 write master
================= ================= ================== ==================================================

Every SRAM, clock gate and synchronizer is instantiated through its wrapper
(``sts_sram_256x128``, ``sts_clock_gate``, ``sts_sync``). The SRAM outputs are
registered before any logic, because the macro's clock-to-output delay of
218 ps leaves little of the 1 ns cycle. The pointers of ``sts_xfer_queue``
cross among the three synchronous clocks without synchronizers, since those
paths are timed.

``sts_clocks``
^^^^^^^^^^^^^^

The clock unit holds the four integrated clock gates of the dividers near the
clock pin, the synchronizer of ``rst_n`` and the reset sequence described under
Resets below. It gives the rest of the block ``half_clk``, ``qtr_clk``, their
resets ``core_rst``, ``half_rst`` and ``qtr_rst``, and ``core_phase``, which
the core-domain logic uses to act once per slower cycle when it exchanges
pulses with the half or quarter domain.

.. include:: units/clocks.rst
   :parser: rst

``sts_ring_node``
^^^^^^^^^^^^^^^^^

The ring node passes every flit on one ``ring_clk`` cycle later, takes a request
for node 0x10 into a one-entry mailbox and returns the response in the first
empty slot. A request that finds the mailbox busy is passed on as a retry
answer. Toward the registers it runs a four-phase handshake whose request and
acknowledge cross through two-flop synchronizers, with the data held stable
while they do. After its own reset, and whenever the synchronized
register-side ready level has fallen during an access, the node answers every
request with ``retry`` until the synchronized acknowledge is low and the ready
level is high again. An access cut by either reset is therefore never answered
with stale data.

.. include:: units/ring.rst
   :parser: rst

``sts_regs``
^^^^^^^^^^^^

The registers live in the ``qtr_clk`` domain and feed the scheduler. After
``rst_n`` they ignore the request line until they have seen it low, so a
request left high from before the reset is not taken twice. Writes to a
read-only or unmapped address complete with the error flag.

.. include:: units/regs.rst
   :parser: rst

``sts_sched``
^^^^^^^^^^^^^

Each head has a queue of ready stripes, ``QUEUE_DEPTH`` entries deep (a
parameter of ``sts``, 6 in this build, 4 to 10 accepted). An entry holds the
frame number, stripe, address set and deadline. A tile-column counter issues
the oldest stripe's tiles one at a time, so a 24-tile stripe never makes the
line-done intake wait for tile space. The scheduler compares the current tile
of every enabled head by credit and slack, as the interface manual (section
Tile order) defines. The selection may take two or three ``qtr_clk`` cycles,
since a tile lasts 1,088 of them. An in-flight list of eight tiles matches the
done entries of fetch and stitch, and issue stops while it is full.

.. include:: units/sched.rst
   :parser: rst

``sts_fetch``
^^^^^^^^^^^^^

For each tile the fetch unit requests 128 rows in order, each a 384-byte INCR
burst of 12 beats, or two bursts where the row crosses a 4 KB boundary. The row
address is stepped by the stride rather than multiplied, and the row index
reflects at the frame edges. A row is requested only when a line-bank row slot
is free, and the unit runs ahead into the next tile, so the next tile's first
rows are already buffered when the current one ends. Each 256-bit beat is
written into the line banks as two 128-bit words.

The outstanding reads are bounded by the 40 row slots and not by a burst count.
The feed empties one slot every 34 core cycles, so a slot freed now is needed
again after the other 39 have been read, 39 x 34 = 1,326 ns later. The request,
its 12 beats and the bank writes must fit in that time, which covers a read
latency of up to 1.25 us from the address handshake to the first data beat,
against the 1 us expected. No list of bursts is
kept: every row has 12 beats, so a beat count and ``rd_axi_rlast`` find the
end of each row and of each of its two parts when it is split.

.. include:: units/fetch.rst
   :parser: rst

``sts_linebank``
^^^^^^^^^^^^^^^^

The four line-bank SRAMs form a ring of 40 row slots of 24 words (384 bytes,
one tile row). Word ``w`` of slot ``s`` is held in bank ``w mod 4`` at address
``6*s + w div 4``, which uses 240 of each bank's 256 addresses and lets the feed
read four consecutive words from four banks. The feed's reads have priority.
Writes wait in a four-entry queue for each bank, and ``rd_axi_rready`` is a
``half_clk`` register that falls while any queue has two or fewer free
entries, so the beats already on their way still fit. A slot becomes readable
when its last word is written and free when the feed has read its last word.

.. include:: units/linebank.rst
   :parser: rst

``sts_feed``
^^^^^^^^^^^^

The feed unit reads 24 line-bank words a row and turns them into 32 beats of
96 bits (three words give four beats), after two overlap beats. The overlap
stores (``u_overlap0`` to ``u_overlap3``, one a head) hold two 96-bit beats for
each of the 128 tile rows, row ``r`` at addresses ``2*r`` and ``2*r+1``. Row
``r``'s old beats are read at the start of the row. Its last two beats, the new
rightmost 16 columns, are held in a register and written in the first two free
cycles of the next row, because the next row's overlap reads take the store at
the row boundary. The read of an address always comes a whole tile before the
write to it. For the first tile of a tile row the overlap beats are formed from
line-bank words 0 and 1 instead.

The rows of consecutive tiles form one stream. The next tile's overlap and
line-bank reads start while the current tile's last row is still in the
pipeline, which keeps the tile switch within 8 idle cycles. The port is driven
from a register backed by a four-entry queue, since a beat is in flight for four
cycles between its SRAM read and the port and the SRAM pipeline cannot stall.
``isp_feed_ready`` alone drives the load enable of the port registers, a path
of 0.57 ns through a buffer tree to about 100 flops.

.. include:: units/feed.rst
   :parser: rst

``sts_stitch``
^^^^^^^^^^^^^^

The stitch unit takes 34 return beats a row and keeps the beats that the crop
uses. Row slots are interleaved over the two staging SRAMs: beat ``w`` of slot
``s`` is held in SRAM ``w mod 2`` at address ``17*s + w div 2``, which gives
15 row slots of 34 beats. Each SRAM has one write slot and one read slot in
every two core cycles. A beat that arrives in its SRAM's read slot waits one
cycle in a holding register, so a gap of any length in the ISP return never
collides with a read. Each SRAM output is registered on ``core_clk`` in the
cycle after its read, and the W beat is formed from those registers into a
``half_clk`` skid buffer in front of the port.

The unit checks the tile and row marks that the ISP returns in
``isp_ret_user`` against the beat position, and a mismatch sets the tile's
framing flag. Its done entry is pushed after the tile's last write response,
with the write-error flag if any response was not OKAY.

.. include:: units/stitch.rst
   :parser: rst

Clocks, resets and modes
------------------------

Clocks
^^^^^^

============ =================================== ============ =====================================
clock        source                              period       logic
============ =================================== ============ =====================================
core_clk     port, southwest corner              1.0 ns       SRAMs, line banks, feed, stitch input
half_clk     core_clk through ``u_half_gate``    2.0 ns       AXI read and write masters
qtr_clk      core_clk through ``u_qtr_gate``     4.0 ns       scheduler, registers, descriptor ports
ring_clk     port, west edge                     10 ns        ring node
============ =================================== ============ =====================================

The dividers are integrated clock gates enabled by registers from a two-bit
phase counter, so ``half_clk`` and ``qtr_clk`` rise on ``core_clk`` rising edges
and keep ``core_clk``'s high phase. The constraints define them as generated
clocks on the gate outputs (edges 1 2 5 and 1 2 9). ``core_phase`` is 0 in the
core cycle that begins at a ``qtr_clk`` rising edge, and ``half_clk`` rises at
the start of the cycles with phase 0 and 2.

Every path among ``core_clk``, ``half_clk`` and ``qtr_clk`` is timed, and no
synchronizer is used between them. A core-to-half or half-to-core path gets
one core period at its worst edge pair, so every crossing register pair must
meet 1 ns, and its hold rests on the trees being matched. ``ring_clk`` is
asynchronous to the others. Its crossings go through two-flop synchronizers
with held data, bounded by a maximum delay of 2 ns without clock latency and
excluded from hold checks.

The divided clocks leave the block on ``half_clk_out`` (north edge) and
``qtr_clk_out`` (west edge), each from its own gate (``u_half_out_gate``,
``u_qtr_out_gate``) and its own tree. They are the clocks of the AXI and
descriptor ports, and the hand-off constraints define them as generated clocks
on those ports.

Resets
^^^^^^

``rst_n`` resets the ``core_clk``, ``half_clk`` and ``qtr_clk`` domains and
``ring_rst_n`` the ring node. Both are active low and pass through ``sts_sync``,
two plain flops with no asynchronous clear, so each reset asserts and releases
on clock edges. Every other flop has a synchronous reset or none. The domain
resets ``core_rst``, ``half_rst`` and ``qtr_rst`` are active-high registers,
each clocked in its own domain.

The dividers keep running through reset, so every ``half_clk`` and ``qtr_clk``
flop is reset on its own edges and the partners on ``half_clk_out`` and
``qtr_clk_out`` keep their clocks. When the synchronized ``rst_n`` asserts,
and again at its release, the divider gates are shut and the phase counter
restarts, which fixes the phase of the divided clocks from the release.

* The clock unit's section gives the two windows without a divided edge, one
  at the assertion and one at the release, and the first divided edge after
  each, on ``half_clk``, ``qtr_clk``, ``half_clk_out`` and ``qtr_clk_out``
  alike. Edges at the first two core edges after the release still follow the
  phase held in reset, because the synchronizer has not yet passed the
  release. After the first divided edge
  ``half_clk`` rises at every second and ``qtr_clk`` at every fourth core edge,
  until the next assertion of ``rst_n``.
* No period of a divided clock is ever shorter than 2 (``half_clk``) or 4
  (``qtr_clk``) core periods, and no high phase is shorter than that of
  ``core_clk``, whatever the timing of the assertion or release.
* ``core_rst``, ``half_rst`` and ``qtr_rst`` are released together at one
  common edge of the three clocks, one ``qtr_clk`` period after the first
  divided edge (E0+12 in the clock unit's release sequence).
* No port accepts a transfer while the logic behind it is in reset. The ready
  outputs (``desc_in_ready``, ``rd_axi_rready``, ``wr_axi_bready``,
  ``isp_ret_ready``) and the valid outputs are low from shortly after the
  assertion until the logic is released. While ``ring_rst_n`` holds the ring
  node, flits still pass through it, and requests for its own node number
  are passed on as retry answers.

======================= ======================= ======================================================
reset                   minimum length          reason
======================= ======================= ======================================================
``rst_n``               32 ``core_clk`` cycles  the register-side ready level must stay low for more than
                                                two ``ring_clk`` periods to be seen by the ring node
``ring_rst_n``          8 ``ring_clk`` cycles   six ring edges of reset after the synchronizer, and the
                                                register request held low long enough to be seen
======================= ======================= ======================================================

The ``rst_n`` figure is derived as follows. The assertion reaches the
``qtr_clk`` logic at L+12 in the clock unit's section, 12 core cycles after the
synchronizer's first stage samples it, in any phase. The release takes effect
at E0+12. A pulse of 32 core cycles
therefore holds every domain in reset for at least 32 core cycles, that is at
least seven ``qtr_clk`` edges, which clears every control pipeline of the
quarter domain. During that time the register side drops its ready level. The
ring node samples that level through a two-flop synchronizer on ``ring_clk``,
and it must see the fall to answer a cut access with ``retry``. A low level of
more than two ``ring_clk`` periods (20 ns) is sampled cleanly by at least one
edge, and 32 ns meets that with margin. Note that the NoC adapter, the ISP and
the sensor receivers take ``rst_n`` as their interface reset, and their own
minimum lengths must also be met at the chip level.

For ``ring_rst_n``, two cycles are spent in the synchronizer, and the remaining
six ``ring_clk`` edges of reset clear the node's pass-through register, mailbox,
response slot and handshake state. The request line to the registers is then
low for 60 ns, which ``sts_regs`` sees through its own synchronizer within
three ``qtr_clk`` cycles (12 ns).

Until the reset of its own domain has asserted once, every flop of a domain
holds an arbitrary value, which is a random one in a simulation with random
initial values. Before that point nothing is defined: the outputs may show any
value, a divided clock may have a shortened period, and no invariant of a unit
holds. With L the first ``core_clk`` edge at which the synchronizer's first
stage samples ``rst_n`` low, ``core_rst`` asserts at L+3, and ``half_rst`` and
``qtr_rst`` assert at the first edge of their own clocks after L+2, which falls
no later than L+8 from any start state. The ring node is reset in the same way
through its own synchronizer of ``ring_rst_n``. The invariants of a unit, which
its RTL states as assertions, hold from the first assertion of their domain's
reset onward, in every cycle in which that reset is low, and they are checked
from that point. Because ``rst_n`` must stay low for at least 32 core cycles,
every domain reset has asserted well before the first release, so no cycle
after the release goes unchecked.

A reset of one domain alone affects transfers in flight as follows.

================ ======================================================================================
reset            effect
================ ======================================================================================
``rst_n`` alone  The three synchronous domains restart empty. Tiles in flight are abandoned and get no
                 tile-done descriptor, and their output rows may be partly written. Stripe queues and
                 line counts are cleared, and every register returns to zero, so every head is disabled
                 until it is configured again. Because ``rst_n`` is also the interface reset (ARESETn)
                 of the AXI, ISP and descriptor ports, the NoC adapter, the ISP and the sensor receivers
                 drop their side of every transfer at the same time. The ring node keeps passing flits.
                 A request waiting in its mailbox, or one whose handshake was cut, is answered with
                 ``retry`` once the register side is ready again, never with data.
``ring_rst_n``   The ring node's mailbox restarts empty. Flits keep passing through, and a request for
alone            the node is answered with ``retry``. An access already passed to the registers may
                 complete there, but its response is lost, and the requester must send it again. After
                 the release the node answers with
                 ``retry`` until the synchronized acknowledge is low and the register side is ready.
                 Tile traffic is not affected.
both             As ``rst_n`` alone, and the node retries until the register side is ready.
================ ======================================================================================

Modes
^^^^^

======= ============= =========== ===========================================================
mode    ``scan_mode`` ``scan_en`` clocks
======= ============= =========== ===========================================================
func    0             0           as under Clocks above
shift   1             1           ``core_clk`` and ``ring_clk`` at 10 ns, every clock gate open
======= ============= =========== ===========================================================

In func the scan ports carry no function. ``scan_mode`` and ``scan_en`` are held
low by case analysis, and each ``scan_out`` bit is gated by ``scan_en``. In
shift ``scan_mode`` drives the test enable of every clock gate, so every flop
of the three synchronous domains runs on ``core_clk`` and the dividers are
bypassed.

Timing
^^^^^^

Timing is signed off at SS, 0.63 V, 100 C for setup and hold, and at FF for
hold, with 5% OCV derates (10% on the SRAM, which has only a typical view).
The flow repairs hold at FF beyond the uncertainty, after the tree and again
on the global routes, with the margins that the implementation section gives
(17 ps for register inputs, 36 ps for SRAM inputs), because detailed routing
takes part of the hold slack of the repaired estimates. Each hold repair loads the
FF corner alone, since with both corners in one session the divided clocks
carry part of the slow latency at FF, and it inserts the kit's delay cells
(HB1xp67 to HB4xp67) rather than buffers. The routed design must keep at least
5 ps of hold slack beyond the uncertainty at SS and FF, and the ECO stage mends
only what routing takes from that margin, with buffers, since no setup repair
follows its last pass.

================== ======= ============================== ============
clock              period  setup uncertainty (3%)         hold
================== ======= ============================== ============
core_clk           1.0 ns  30 ps                          10 ps
half_clk           2.0 ns  60 ps                          10 ps
qtr_clk            4.0 ns  120 ps                         10 ps
ring_clk, shift    10 ns   300 ps                         10 ps
================== ======= ============================== ============

The only timing exceptions are those of the ``ring_clk`` crossings named under
Clocks above. A multicycle or false path inside one clock would need a proof or a
testbench assertion, and none is used.

Ports
-----

The ports are listed in the interface manual, section Ports. They are grouped
by edge as follows.

============================= =========== ================== ============================ ================
interface                     edge        clock              prefix or ports              budget
============================= =========== ================== ============================ ================
AXI4 read master, 256-bit     north       half_clk           ``rd_axi_``                  0.9 ns
AXI4 write master, 256-bit    north       half_clk           ``wr_axi_``                  0.9 ns
ISP feed, 96-bit              east        core_clk           ``isp_feed_``                0.4 ns
ISP return, 128-bit           east        core_clk           ``isp_ret_``                 0.4 ns
line-done descriptors, 64-bit west        qtr_clk            ``desc_in_``                 2.0 ns
tile-done descriptors, 64-bit west        qtr_clk            ``desc_out_``                2.0 ns
register ring                 west        ring_clk           ``ring_in_``, ``ring_out_``  5.0 ns
scan                          south       core_clk, ring_clk ``scan_``                    3.0 ns in shift
clocks and resets             south, west                    ``core_clk``, ``ring_clk``,
                                                             ``rst_n``, ``ring_rst_n``,
                                                             ``half_clk_out``,
                                                             ``qtr_clk_out``
============================= =========== ================== ============================ ================

Budgets are the delays outside the block, for inputs and outputs alike,
counted from the mean arrival of the port's clock at its registers. Minimum
delays are 0 ns, every input is driven by BUFx4_ASAP7_75t_R, and every output
carries 10 fF. Every port is registered in its own clock domain, so no port
path crosses clocks. The ready inputs of the sending ports (``isp_feed_ready``,
``rd_axi_arready``, ``wr_axi_awready``, ``wr_axi_wready``, ``desc_out_ready``)
act on their output registers in the same cycle.

Floorplan
---------

The outline is a rectangle twice as wide as tall, at 54% utilization when the
floorplan is made (synthesized cells with scan flops, plus macros, over the
core area). The ten SRAMs stand in one row along the north edge, and the logic
fills a band along the south edge. The outline is set from the area of the
first synthesis. The derivation below uses the estimate of 6,000 um2 of cells
made before synthesis.

============================ =============== =====================================
quantity                     value           derivation
============================ =============== =====================================
SRAM area                    14,045 um2      10 x 16.72 um x 84 um
cell area, estimate          6,000 um2       replaced by the synthesized area
core area                    37,120 um2      (6,000 + 14,045) / 0.54
core height                  136 um          square root of 37,120 / 2
core width                   272 um          twice the height
SRAM pair width              45.4 um         16.72 + 12 + 16.72
SRAM row width               227 um          five pairs
west column and gaps         45 um           272 - 227
logic band height            52 um           136 - 84
============================ =============== =====================================

Each fakeram_256x128 is 16.72 um wide and 84 um tall, with its pins on one long
edge on M4, and it blocks M1 to M4. The macros are placed flush with the core's
top edge as five mirrored pairs whose pins face a common 12 um channel, in which
the pins are reached on M4. Wires cross the SRAMs on M5 to M7.

==== ======================================== =============================================
pair SRAMs, west to east                      reason for the place
==== ======================================== =============================================
1    ``u_linebank.u_bank0``, ``u_bank1``      under the read-data pins
2    ``u_linebank.u_bank2``, ``u_bank3``      under the read-data pins
3    ``u_feed.u_overlap0``, ``u_overlap1``    next to the feed's output registers
4    ``u_feed.u_overlap2``, ``u_overlap3``    next to the feed's output registers
5    ``u_stitch.u_stage0``, ``u_stage1``      between the ISP return and write-data pins
==== ======================================== =============================================

The logic band holds the fetch write path and the line-bank queues in the
middle, and the feed and stitch datapaths at the east end near the ISP pins.
The registers and the ring node take the west column next to their pins, held
there by a placement region during global placement, and the scheduler is
placed freely at the west end of the band. The clock unit sits at the
southwest corner by the clock pin with the logic of its gate enables.

========================================== ==============================================
pins                                       place
========================================== ==============================================
``rd_axi_``                                north edge, over the line banks
``wr_axi_``, ``half_clk_out``              north edge, over the staging SRAMs
``isp_feed_``, ``isp_ret_``                east edge
``desc_``, ``ring_``, ``ring_clk``,        west edge
``ring_rst_n``, ``qtr_clk_out``
``core_clk``                               southwest corner
``scan_``, ``rst_n``                       south edge, near the west end
========================================== ==============================================

Signals route on M1 to M7.

Area budget
^^^^^^^^^^^

Spare cells and clock gates count in the starting utilization, so the
floorplan stage adds the spare set to the synthesized area before it sizes the
core. The core grows in steps of 2.16 um in height, and on release 1.1's area
one step more than its core would have taken the die over the outline goal of
44,000 um2. Clock gating removed more area than the gates and the spare set
add, so release 1.2 starts two steps smaller, and release 2.0 keeps its core.
The die is twice as wide as tall too, with margins of 4.32 um east and west and
2.16 um north and south. The figures are from the floorplan stages of
release_03 (release 1.1), release_04 (release 1.2) and release_07 (release
2.0).

===================================== ============= ============= ============= ==============================
quantity                              release 1.1   release 1.2   release 2.0   derivation
===================================== ============= ============= ============= ==============================
cells with scan flops and gates       8,183.5 um2   7,412.6 um2   7,458.0 um2   floorplan stage
spare set                             none          67.2 um2      67.2 um2      32 clusters of 2.10 um2 at the
                                                                                  floorplan; 30 placed, 63.0 um2
SRAM area                             14,044.8 um2  14,044.8 um2  14,044.8 um2  10 x 16.72 um x 84 um
core                                  289.44 x      285.12 x      285.12 x      twice as wide as tall, at
                                      144.72 um     142.56 um     142.56 um     54% or just under
die                                   293.76 x      289.44 x      293.76 x      core and 2.16 um each side,
                                      149.04 um     146.88 um     146.88 um     in release 2.0 4.32 um east
                                      (43,782.0     (42,512.9     (43,147.5     and west
                                      um2)          um2)          um2)
starting utilization                  53.1%         53.0%         53.1%         cells and SRAMs over the core
===================================== ============= ============= ============= ==============================

On release 1.1's area, the core of 67 steps had 391.1 um2 of room
(0.54 x 2 x 144.72 x 144.72 less the cells and SRAMs), and the rule was that
the synthesized cells with scan flops, the spare set and the new gates stay
within 8,574.6 um2. Gating took the enable multiplexers of about 4,000
registers out of the netlist (771 um2 net of the gates), so release 1.2 is
well inside it, with 1,487 um2 of die left under the goal.

Spare cells
^^^^^^^^^^^

Clusters of spare cells are laid into the base layers for a metal-only change.
Each free area of the rows (the logic band, the west column, the five channels
and the east strip) is cut into the fewest equal tiles whose corners lie
within 25 um of the tile's centre, and a cluster is placed at each centre. On
the release 1.2 floorplan this gives 7 by 2 clusters in the band, 4 in the
west column and 2 in each channel and in the east strip, 30 in all. After the
tree every register lies within 30 um of a cluster's centre (24.5 um at most
in run release_04). The floorplan sizes the core for 32 clusters, the count on
release 1.1's larger core.

===================== ======= ================================================
cell                  count   use
===================== ======= ================================================
INVx1                 3       inversion, and with AO22x1 a 2:1 multiplexer
BUFx2                 2       drive
NAND2x1, NOR2x1       2 each  small functions
AOI21x1, OAI21x1      1 each  small functions
XOR2x2                1       compare and parity
AO22x1                2       select (the kit has no MUX2)
SDFHx1                2       a register
TIELOx1, TIEHIx1      1 each  the cluster's constants
===================== ======= ================================================

A cluster holds 18 cells of the RVT flavour and the drives of the synthesized
logic, 2.10 um2. The set of release_04 has 480 spare cells and 60 tie cells,
63.0 um2, which is about 1% of the synthesized cells. Spare cells are named
``spare_<cluster>_<n>`` and their tie nets ``spare_<cluster>_low`` and
``spare_<cluster>_high``. Every output is open. Every input but a clock is
tied, with the flops' D, SE and SI on the low tie and the other inputs shared
between the two ties, so that neither tie net has more than 20 loads.

The cells are added at placement, after repair and ahead of legalization, and
every spare cell and tie net is dont_touch, so repair, resizing and buffer
removal leave them alone. The spare flops are clocked from the ``core_clk``
net of the nearest register. They are added before the tree, so the tree
builder takes them in as sinks under a nearby leaf, and they become dont_touch
after the tree, since the builder stops on a dont_touch sink. A spare flop
therefore clocks 0 in from its first edge and is no unclocked register to the
constraint checks. A metal-only change must clear dont_touch on the cells and
tie nets that it rewires, because OpenDB refuses to disconnect them.

Clock tree
----------

The ``core_clk`` tree starts at the southwest corner and reaches every SRAM and
nearly every flop to the north and east of it, across up to 400 um. The divider
gates sit at the root, and each divided tree is built to the insertion delay of
the core tree less the gate's own delay, so the 256-bit crossings in the fetch
and stitch units see matched clocks. Clock wires route on M4 to M7 with a
non-default rule of double spacing. The kit's routing layers allow only the
widths of their width tables, so a clock wire keeps the layer's own width.

Every SRAM is clocked through a gate of its own in the SRAM wrapper, enabled by
the SRAM's select, because the macro's power view charges its clock pin on every
edge. The gate (an ICGx4) is placed beside the SRAM's clock pin and kept off the
tree while the tree is built. It then hangs on a tree net through a tap buffer
beside the net's driver and a repeater halfway, so that its long wire loads
neither the tree nor the clock edge. The tap starts on the net above the leaf
buffer nearest the SRAM and moves up the tree one buffer at a time until the
SRAM's inputs have the SRAM hold margin at FF, as long as they keep 150 ps of
setup at SS and the tap stays within 160 um of the gate. A move that leaves
hold worse is undone. The SRAM is then clocked ahead of the registers that
launch into it, and its 50 ps input hold needs few delay cells.

Synthesis gates every group of 16 or more registers without reset that load
under one enable. Registers on a port and both ends of the crossings keep
their enable multiplexers: the stitch unit's read word and write-data skid
buffer (256-bit write crossing), the line-bank queue (256-bit read crossing)
and the registers of the register-access crossing. Gated, the line-bank queue
was clocked a gate's delay after the fetch unit's read-data registers and
needed 1,354 delay cells for hold. Only registers without reset are
gated, so a gate's enable is its group's load enable alone and every reset
still applies on an ungated clock. Every gate's test enable is ``scan_en``, so
shift clocks every flop while capture uses the functional enables.

The tree stage halves a gate's registers along the longer side until each part
holds at most 24 registers within 60 um, gives each part a clone of the gate,
and places each gate at the centre of its registers, which it drives without a
buffer. While the tree is built the registers come off their gate, so the
builder takes each gate for a register and clusters it with its neighbours
under a leaf buffer, and the gated registers are clocked about one cell delay
after the leaf net. A gate whose registers come out more than 15 ps early
against the mean arrival of their clock's ungated registers gets a buffer ahead
of its clock pin.

=================================================== ==========
target                                              value
=================================================== ==========
insertion delay, ``core_clk``                       350 ps
insertion delay, ``half_clk`` and ``qtr_clk``       420 ps
skew within a domain, and between launch and        80 ps
capture clocks of every synchronous crossing
port registers from their clock's mean arrival      40 ps
clock slew at register pins, at TT                  60 ps
=================================================== ==========

All figures are maximums. Clock slew is judged by sign-off's clocks check at
TT in both modes, at every register clock pin other than the SRAMs'. Sign-off
holds port registers within 5% of their clock's period (50 ps for
``core_clk``) of the mean, and the 40 ps target keeps a margin below that.

The skew within each domain, the crossing skew and the insertion delay are
measured by the project's own clock script on the routed database at SS, TT
and FF in both modes (``make clock-report``), and the port-register offsets in
functional mode at the same corners. The flow runs the script in functional
mode at SS and FF on the clock ECO stage's database and stops on any miss
before finishing. In shift mode ``scan_mode`` holds the divider gates open, so
``half_clk`` and ``qtr_clk`` are the scan clock on their own trees. They are
held to the divided clocks' insertion limit in both modes. A session fails
when a clock, its sinks or one of its figures cannot be found. The script
prints the worst clock slew for information only.

The SRAM clock pins are clocked ahead of the flops on purpose and are not held
to the skew limit. The script lists their offset from the ``core_clk`` mean,
and sign-off times setup and hold at their pins.

Power grid
----------

The supply is 0.7 V. The static drop on each rail must stay within 3%, which is
21 mV, measured from the block's supply pins on M9. The design target is 2.4%
(16.8 mV), so that a fifth of the limit is kept for later ECOs. The drop of the
chip's grid above the block's supply pins is budgeted separately at the chip
level, since the two drops add.

The ten SRAMs draw most of the current. Sign-off adds the stated 1.5 mW to each
macro's own Liberty power at the workload, so each SRAM counts about 4.35 mW.
The logic's share comes from the activity of the sustained workload run.

================================ ========== ========== =============================
load                             power      current    source
================================ ========== ========== =============================
ten SRAMs, stated power          15.00 mW   21.43 mA   1.5 mW each
ten SRAMs, Liberty power         28.46 mW   40.66 mA   workload activity, run eco_03
logic                            23.48 mW   33.54 mA   workload activity, run eco_03
total                            66.94 mW   95.63 mA   sign-off power, run eco_03
================================ ========== ========== =============================

Over the SRAM row the current density is 4.4 uA/um2 (62.1 mA over 14,045 um2).
The logic averages 1.2 uA/um2 over the 27,840 um2 left beside the SRAMs and
reaches 3.9 uA/um2 over a 10.8 um square and 6.4 uA/um2 over a 5.4 um square
(run eco_03).

The rails on M1 and M2 are joined to straps on M5 and M6 at a 5.4 um pitch. The
M6 straps run across the whole core, SRAMs included. M7 straps at the mesh
pitch carry the mesh on M8 and M9 down to M6, and each lies beside the M9 strap
of its net, so M8 carries almost no current sideways. Over each SRAM a macro
grid of M5 straps at the core's pitch joins the macro's M4 supply stripes to the
M6 straps. Every strap width is taken from its layer's width table.

====== ========== ========= ======= ======= =============== =================================
layer  direction  width     spacing pitch   sheet (ohm/sq)  use
====== ========== ========= ======= ======= =============== =================================
M1, M2 along rows 0.018 um          0.54 um 1.268, 0.832    followpin rails
M4                                                          SRAM supply stripes
M5     vertical   0.12 um   0.072   5.4 um  0.463           straps, and the SRAM macro grid
M6     horizontal 0.288 um  0.096   5.4 um  0.380           straps
M7     vertical   0.544 um  0.48    10.8 um 0.401           straps
M8     horizontal 1.6 um    1.0     10.8 um 0.401           mesh
M9     vertical   1.6 um    1.0     10.8 um 0.401           mesh and the block's supply pins
====== ========== ========= ======= ======= =============== =================================

Pitches are those of one net, and the spacing is between the VDD and VSS straps
of a pair. The sheet resistances are the kit's routing RC, with M8 and M9 at
M7's value as sign-off takes them. The cuts count 17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, and 6.3 on V8.

============ ==================== ========== =======================================
connection   cuts at a crossing   cut pitch  reason
============ ==================== ========== =======================================
M1 to M2     along the rail       default
M2 to M5     3, 2 and 2           default    stack of V2, V3 and V4
M5 to M6     2                    default
M6 to M7     28                   0.078 um   the LEF's 34 nm cut spacing is below
                                             the deck's 45 nm between V6 cuts
M7 to M8     147                  default
M8 to M9     196                  0.114 um   the default V8 array is missing from
                                             the streamed GDS
============ ==================== ========== =======================================

The M7 straps take the place of via stacks from the M8 mesh to the M5 straps.
The stacks' landing pads on M6 and M7 were as tall as the 1.6 um mesh strap,
which broke the deck's 640 nm maximum width of M6 (M6.W.2) and its 11 nm
enclosure of V7 by M7 (V7.M7.EN.1). The stacks also stood only on the core's
M5 straps, so the SRAM current ran along M6 to the channels before it could
rise, and the drop reached 2.99% (run eco_03). The M7 straps take 2.5% of the
M7 tracks (run pdn_02).

The expected drop is the sum of the drops of each level for a square of the
mesh pitch under a uniform load, from the M9 pins down to the rail. A strap fed
at both ends drops I R / 8 under its own load I. Two cases bound the design:
the SRAM row, whose current enters at M5, and the end of a channel row, where
one M5 strap of each net serves the 7.7 um of rows between the macros' halos
and the rows end in rail stubs of up to 5.3 um fed from one side.

================================== ==================== ====================
level                              SRAM row, 4.4 uA/um2 channel, 6.4 uA/um2
================================== ==================== ====================
V8 and V7 arrays                   0.05 mV              0.06 mV
M7 strap, 10.8 um between M8       0.51 mV              0.74 mV
V6 array                           0.08 mV              0.11 mV
M6 strap, 10.8 um between M7       0.46 mV              0.66 mV
V5, two cuts                       0.76 mV              1.57 mV
M5 strap, 5.4 um between M6        0.34 mV              0.69 mV
V2 to V4 stack                                          0.54 mV
rail stub, 5.3 um                                       1.35 mV
total                              2.2 mV (0.31%)       5.7 mV (0.82%)
================================== ==================== ====================

The estimate leaves out the current that the SRAM row and the channels share
on M6 and M7. The solver gives 1.13% on VDD and 1.05% on VSS on the routed
database of run pdn_02 at the workload power of run eco_03 (run pdn_03), with
the worst node at the end of a row in the channel of the stitch SRAMs. The
estimate and the solver's figure both meet the 2.4% target, and the solver's
figure leaves 1.87 points (13.1 mV) of the limit.

Power at the workload
^^^^^^^^^^^^^^^^^^^^^

Sign-off of release 1.1 (run release_03) puts 67.54 mW on the workload test of
the testbench, in the functional mode at TT, over 390,949 ns of gate-level
activity. ``scripts/power_groups.py`` splits that figure by group from the
sign-off folder, and fails unless the groups add up to the report's own totals.

=================== ======= ============= ============== ============ ========== =========
group               cells   internal (mW) switching (mW) leakage (mW) total (mW) share (%)
=================== ======= ============= ============== ============ ========== =========
SRAM, Liberty       10      26.976        0.257          1.289        28.521     42.2
SRAM, stated        10                                                15.000     22.2
clock network       1,533   5.556         3.441          0.052        9.049      13.4
registers           11,186  9.023         0.642          0.003        9.668      14.3
combinational       43,983  1.334         3.621          0.013        4.969      7.4
hold cells          4,994   0.140         0.195          0.000        0.335      0.5
total               61,706  43.029        8.155          1.358        67.541     100.0
=================== ======= ============= ============== ============ ========== =========

Each instance is placed in the first group that it fits:

* SRAM: an instance of ``fakeram_256x128``. The stated row is the 1.5 mW for
  each SRAM that the sign-off limits add for IR drop.
* clock network: a cell with a clock on an output, as sign-off's own grouping
  finds it. These are the 1,527 tree buffers, the four divider gates and the
  port buffers of ``half_clk_out`` and ``qtr_clk_out``. The switching power of
  a net is counted at its driver, so the clock nets are in this row.
* registers: every flop, with the internal power of its clock pin.
* hold cells: the kit's ``HB4xp67`` delay cells and the buffers that hold
  repair names ``hold*``.
* combinational: every other cell, tie cells and port buffers included.

Leakage is not a group of its own but is included in each row, and 1.29 mW of
the 1.36 mW is the SRAMs'. The 138,519 fill, decap and tap cells draw no power
in the kit's Liberty. Both SRAM rows are estimates, since they rest on the
abstract SRAM model. Nearly all of its Liberty power is on the clock pin, which
is charged 1.345 pJ on every edge whether ``ce_in`` is asserted or not, so each
SRAM draws 2.69 mW at 1 GHz even when it is not selected.

Register bits are counted by how they load in the coarse netlist, which is
taken from synthesis before the enables are folded into multiplexers in front
of the flops. That netlist holds 11,524 register bits, and 11,160 of them are
found by name among the 11,186 flops of the sign-off netlist. 9,875 bits load
under an enable, in 303 groups that share a clock, an enable and a synchronous
reset. The other 1,649 load on every edge of their clock (1,209 on
``core_clk``, 17 on ``half_clk``, 348 on ``qtr_clk`` and 75 on ``ring_clk``).
A reset that takes priority over the enable also loads its registers, so it is
part of that group's load condition.

The share of cycles in which a group loads is counted in the same workload test
(seed 1, 1 ns period), simulated by Verilator on the coarse netlist. A counter
for each group samples the load condition on every rising edge of the group's
clock once its domain reset has been released. The ``enable-share`` target of
``flow/power.mk`` runs it. Groups that differ only in an index, such as one
group for each queue entry, share a row, and the share in a row is the mean
over its bits. Groups of fewer than 128 bits are summed in the last row.

============================================== ========== ===== ====== ===== ======== ======== ===========
registers                                      enable     reset groups bits  domain   unit     loading (%)
============================================== ========== ===== ====== ===== ======== ======== ===========
queue_address, queue_data, queue_last          unnamed    no    16     2,192 core_clk linebank 4.32
entry_deadline, entry_frame, entry_stripe      unnamed    no    24     1,320 qtr_clk  sched    0.00
u_tile_queue.entries                           unnamed    no    4      584   qtr_clk  stitch   0.02
skid_data                                      unnamed    no    2      512   half_clk stitch   42.70
queue_entry                                    unnamed    no    4      396   core_clk feed     24.50
u_tile_queue.entries                           unnamed    no    4      320   qtr_clk  fetch    0.02
beat_address, beat_data, beat_last, beat_upper take       no    1      266   half_clk fetch    69.17
word_data, word_last, word_lower, word_upper   unnamed    no    1      259   core_clk stitch   42.70
wr_axi_wdata                                   unnamed    no    1      256   half_clk stitch   85.40
flight                                         unnamed    no    8      248   qtr_clk  sched    0.01
result                                         unnamed    no    4      244   qtr_clk  sched    0.02
in_base                                        unnamed    yes   8      216   qtr_clk  regs     0.00
hold_data                                      token_hold no    2      192   core_clk feed     2.88
out_base                                       unnamed    yes   8      184   qtr_clk  regs     0.00
u_tile_queue.push_data                         issue      no    1      146   qtr_clk  feed,    0.09
                                                                                      fetch,
                                                                                      stitch
hold_address, hold_bank, hold_data             unnamed    no    1      137   core_clk stitch   42.87
word_pair                                      token_word no    1      128   core_clk feed     69.56
credit_inc, credit_max                         unnamed    yes   4      128   qtr_clk  regs     0.00
deadline                                       unnamed    yes   4      128   qtr_clk  regs     0.00
smaller groups                                 various    some  205    2,019 all      all      10.47
============================================== ========== ===== ====== ===== ======== ======== ===========

An enable is named where the RTL gives its net a name, and "unnamed" marks an
enable that synthesis built from the conditions of the RTL. Registers are named
within their unit and without the index of the entry. The same simulation counts each SRAM's
clock edges with ``ce_in`` asserted.

=============================================== ============
SRAMs                                           selected (%)
=============================================== ============
``u_feed.u_overlap0``, ``u_feed.u_overlap1``    3.1
``u_feed.u_overlap2``, ``u_feed.u_overlap3``    2.5
``u_linebank.u_bank0``, ``u_linebank.u_bank1``  34.8
``u_linebank.u_bank2``, ``u_linebank.u_bank3``  34.6
``u_stitch.u_stage0``, ``u_stitch.u_stage1``    85.6
=============================================== ============

Scan
----

The design is full scan, with flops and chains inserted by the flow after global
placement. The RTL ties ``scan_out`` low and leaves ``scan_in`` unread. Every
flop is swapped to a scan flop except the first stage of each synchronizer,
which stays a plain flop outside the chains, so no chain ends on one.

====== ============ ====================================================
chains clock        flops
====== ============ ====================================================
0 to 6 core_clk     every flop of the ``core_clk``, ``half_clk`` and
                    ``qtr_clk`` domains, mixed freely
7      ring_clk     every flop of the ring node
====== ============ ====================================================

With N flops in the synchronous domains, chains 0 to 6 are each ceil(N / 7)
flops long, and chain 7 holds the ring node's flops. A full load takes the
longest chain's length times 10 ns. Both figures are taken from the report of
the scan stage, since they depend on the synthesized flop count. In run
eco_03, N is 11,053, so chains 0 to 6 hold 1,579 flops each and chain 7 holds
128, and a full load takes 15.8 us. ``scan_out[i]`` is driven by chain ``i``
through a gate with ``scan_en``.

Chains are stitched by location after global placement and stitched again in
the clock tree stage, once the trees are balanced. Each chain then follows the
clock tree, taking the flops of one leaf net together from the latest clock
arrival at FF to the earliest and moving on to the nearest subtree, so that a
hop from one flop to the next scan input meets the hold margin without delay
cells. The second stitch keeps every chain's flop count, clock, ports and
gate.

The spare flops are added after the chains are stitched and stand outside
them. Their SE, SI and D are tied low, so they hold 0 in both modes, and the
scan checks accept a flop outside the chains only if it is a spare flop tied
in this way. A metal-only change that makes a spare flop a functional register
clocks it from a leaf net of its clock's tree and stitches it into the chain
of that leaf, so that the block stays full scan. The used spare takes the scan
enable of the nearest flop on the leaf and that flop's output as its scan
input, and its output goes to the scan input that the flop drove before. The
chain grows by one flop and keeps its clock, ports and gate, and the hop into
the used spare and the hop out of it lie between flops of one leaf.

Implementation
--------------

The flow is Yosys and OpenROAD Tcl, one script per stage, each saving a
database that the next reads, driven by make.

================= ===========================================================================
stage             work
================= ===========================================================================
synthesis         RTL of the design files read by Yosys, clock gates on register groups without
                  reset, mapping to RVT and LVT cells, with flops of a type that has a scan twin
                  and register names kept for equivalence
floorplan         outline from the synthesized area and the spare cells, SRAM row and pins
                  placed by query, taps
power grid        rails, straps, mesh and the macro grids
scan              flop swap, clock gates' test enables joined to ``scan_en``, chains stitched
                  by location after global placement
placement         global placement with the scheduler, register unit and ring node guided to
                  the west column, the clock unit with its gate-enable logic set at its corner,
                  repair, spare cells, detailed placement
clock tree        register gates cloned and placed, trees built and balanced, early gates
                  delayed, SRAM gates tapped for their input hold, chains stitched again in tree
                  order, registers on a branch net more than 20 um from its buffer moved below
                  the nearest leaf buffer of that net, repair at both corners with the setup
                  margin, hold at FF in a session of its own, then the setup of the new hold
                  cells at SS
global routing    global routing, repair on the global routes at both corners, then hold at FF
                  in a session of its own and its cells' setup at SS, and global routing again
routing           detailed routing and the antenna check (the kit has no antenna rule)
ECO               sizing, net splitting, repair and hold at SS, then hold at FF, one corner a
                  session on the extracted wires, and routing of the changed nets only
clock ECO         the clock tree stage's branch-net rule applied again to the routed database,
                  which is routed again only where a register moved, then the own clock report
                  on the routed trees, which stops the flow on a miss
finishing         fill, extraction, GDS, LEF, Liberty and the hand-off constraints
later ECO         changes on the frozen database by script, with any RTL change as a patch
================= ===========================================================================

Every stage removes its database before it starts, and make stops when a stage
ends without writing it, even where the tool exits without an error.

Hold is repaired ahead of routing to margins measured on routed wires (run
hold_02): 17 ps at FF for register inputs, the 99th percentile of the hold slack
that detailed routing took from the global routes of release_03, and 36 ps for
SRAM inputs, whose clock arrives later once routed. The repairs after the tree
and the ECO stage's slow pass work to a setup margin of 80 ps at SS, the 70 ps
target with 10 ps for the estimates. The FF-alone hold sessions do not see SS,
so a session with SS alone follows each and swaps any new delay cell on a path
below 80 ps at SS for a smaller one.

Placement aims at a density ten points above the logic band's utilization
(30% with the scan flops), so the cells spread over the whole band; the placer
raises a target below its uniform floor (0.44 for this band) to that floor.
Repair on the placed design splits every net of more than 20 loads and every
wire longer than 150 um, and works to slew and capacitance margins of 20%, since
the placement estimate does not see the detours of routing. The repair after
the tree keeps those margins, since the gate clones stretch their enable nets
after placement (in release_04 one such net, 105 um behind an AND4x1, read
322.5 ps of slew at SS against the 320 ps limit). The ECO stage judges slew and
capacitance on its own extraction and counts a pin within 10% of the limit as
failing, since sign-off's extraction read that pin at least 0.8% higher than
the ECO stage's did.
Nets take names apart from their cells, since SPEF reads a net named after an
instance as a pin of it; the ECO stage stops on a database that breaks this.

SLVT cells are left to timing repair, and they may make up at most 28% of the
cells. Every stage finds its objects by query (masters, name patterns, port
prefixes). Figures that rest on the SRAM's abstract and typical-only model are
estimates.

Reference model
---------------

The reference model (model/sts_model.py, Python) is written from this
specification and the interface manual. For a tile it gives the read bursts,
the feed beats with their user bits for a given memory content, the write
bursts with data and strobes for a given ISP function, and the tile-done
descriptor. For a sequence of timed line-done descriptors and issue times it
gives the tile order, with the stripe queues, line errors, credit and slack of
the interface manual. Credit is added at every multiple of 1,024 of the time
counter. A line 0 that is not the expected line is counted once as an
unexpected line, and each stripe of the previous frame that it drops is counted
once more. The model has no notion of cycles, so the testbench compares it with
the design by transfers and by order, not by time. Its tests are hand-worked
cases in tests/test_model.py.
