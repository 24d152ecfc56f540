The scheduler runs on ``qtr_clk``. It takes line-done descriptors, releases
stripes into one queue for each head, issues tiles to the fetch, feed and
stitch units, and returns a tile-done descriptor for each tile. A free-running
32-bit time counter, cleared by reset, gives the deadlines and the time field
of the tile-done descriptors, and is read as ``TIME``.

Line-done intake
~~~~~~~~~~~~~~~~

Accepted descriptors enter a two-entry buffer. ``desc_in_ready`` is a
register, set when the buffer will have a free entry in the next cycle and no
head's stripe queue is full. The oldest descriptor is taken in one cycle and
updates its head's line state:

* A line at or beyond ``H`` counts one line error and changes nothing.
* Any other line becomes the head's current line (``QUEUE`` bits 28:16), and
  the head keeps the ``H`` it was taken with. It counts one line error if it
  is not the expected line, which is 0 at the start and after line ``H-1``,
  and the last line plus one otherwise.
* Line 0 restarts the head's stripe count at stripe 0.
* The frame number of the descriptor is kept as the head's current frame.

A head releases its next stripe ``s`` (``QUEUE`` bits 14:8) when its current
line is at least ``112*s + 119`` or is ``H-1``. Here, and for the expected
line and the frame's last stripe, ``H`` is the one kept with the current line,
so a ``GEOMETRY`` write between frames takes effect from the next
descriptor. Each release pushes the frame,
the stripe and a deadline of the time counter plus ``DEADLINE`` into the
head's queue, one stripe a cycle while the queue has room, and the stripe
count stops after the last stripe of the frame. A skip over several stripes
therefore releases each of them in turn. A line 0 that finds stripes of the
previous frame not yet released steps over them one a cycle, counting one
line error for each, before it is taken.

The oldest descriptor waits while its head still has a stripe to release or
to drop, so the stripe state that it changes is always settled. It waits for
tile space only through a full stripe queue.

Stripe queues and issue
~~~~~~~~~~~~~~~~~~~~~~~

Each head has a ring of ``QUEUE_DEPTH`` entries. The oldest entry is the
head's current stripe, and a tile-column counter gives the current tile. The
entry leaves the queue when its last tile, column ``WIDTH_TILES-1``, is
issued.

A decision takes four cycles, and the stages run in every cycle:

1. For each enabled head with a queued stripe, a key is registered. Its top
   bit is set when ``CREDIT`` is below ``TILE_COST``, and the lower 32 bits
   are the slack (deadline less the time counter) with its sign bit inverted,
   so that an unsigned comparison orders signed slack.
2. Heads 0 and 1, and heads 2 and 3, are compared.
3. The two winners are compared. At equal keys the lower head wins.
4. In every fourth cycle the winner is issued if it is still enabled with a
   queued stripe, the three tile queues have room and fewer than eight tiles
   are in flight.

The keys of an issue step are sampled in the cycle after the previous issue,
so they include its effect on credit and queues. The tile room signals are
registered first, since the read pointers of the tile queues are on faster
clocks. A push is stale in that register for one cycle only, well inside the
four-cycle step.

An issue registers ``tile_push`` and the tile descriptor: head, frame, stripe,
tile column, ``first_tile`` (column 0), ``last_tile`` (column
``WIDTH_TILES-1``), the height, the strides, and the input and output bases
of the address set given by bit 0 of the stripe's frame number. ``CTRL``
enables only the choice. Line-done descriptors of a disabled head are still
taken, and its queue may fill, which then holds ``desc_in_ready`` low.

Credit
~~~~~~

In each cycle in which the time counter is a multiple of 1,024, every head's
``CREDIT`` rises by ``CREDIT_INC``, and is limited to ``CREDIT_MAX``. A credit
already above ``CREDIT_MAX``, left by a write that lowered it, is kept rather
than cut. An issue in the same cycle takes ``TILE_COST`` from the raised
value, stopping at zero.

Tile-done descriptors
~~~~~~~~~~~~~~~~~~~~~

Issued tiles enter an eight-entry in-flight list (head, frame, stripe, tile).
The fetch and stitch done queues are written on ``half_clk`` and
``core_clk``, so their valid and flag outputs are registered before use. When
both registered valid flags are high, the oldest tile is paired with them: one
pop pulse goes to both queues, the in-flight entry leaves, and the tile-done
descriptor is written into a four-entry queue with bits 26:0 of the time
counter. After each pop one cycle is skipped until the registered flags show
the next entries, so a pair takes three cycles. Pairing stops while the
tile-done queue is full.

``desc_out_valid`` and ``desc_out_data`` are registers loaded from the queue
whenever they are empty or ``desc_out_ready`` is high. A descriptor reaches
them three cycles after the stitch unit's done entry becomes valid, while
``desc_out_ready`` is high.

Ports
~~~~~

======================= === ====== ======================================================
port                    dir width  description
======================= === ====== ======================================================
qtr_clk                 in  1      unit clock
qtr_rst                 in  1      synchronous reset
desc_in_valid           in  1      line-done descriptor port
desc_in_ready           out 1      register
desc_in_data            in  64     bits 63:34 reserved, not read
desc_out_valid          out 1      tile-done descriptor port, register
desc_out_ready          in  1      acts on the output registers in the same cycle
desc_out_data           out 64     register
configuration           in         ``head_enable`` to ``credit_max`` of ``sts_regs``
time_count              out 32     time counter
stripe_ready            out 4      head has a queued stripe
tiles_in_flight         out 4      0 to 8
credit                  out 4x16   current credit
queue_count             out 4x4    queued stripes
stripe_next             out 4x7    next stripe to be released
line_last               out 4x13   current line
line_error              out 4      one line error a cycle
tile_push               out 1      one-cycle pulse to the three tile queues
tile_desc               out 146    ``sts_pkg::tile_desc_t``
fetch_tile_room         in  1      room in the fetch tile queue
feed_tile_room          in  1      room in the feed tile queue
stitch_tile_room        in  1      room in the stitch tile queue
fetch_done_valid        in  1      fetch done entry
fetch_done_read_error   in  1      a read beat of the tile had an error
fetch_done_pop          out 1      pop of the fetch done queue
stitch_done_valid       in  1      stitch done entry
stitch_done_write_error in  1      a write response of the tile had an error
stitch_done_framing     in  1      the ISP return broke the framing
stitch_done_pop         out 1      pop of the stitch done queue
======================= === ====== ======================================================
