The fetch unit runs on ``half_clk``, apart from the write side of its tile
queue and the read side of its done queue, which are in the ``qtr_clk``
domain. It issues the read bursts of each tile, receives the read data and
hands each beat to the line banks.

Row addresses
~~~~~~~~~~~~~

The row address is kept in units of 32 bytes. When a tile is taken from the
tile queue, the address of its first row is built as
``IN_BASE + 384*t + y0*IN_STRIDE``, where ``y0`` is row 8 for stripe 0 and
``112*s - 8`` otherwise. The product is formed by shift and add over the 13
bits of ``y0``, one bit a cycle, and the loop ends as soon as no set bit
remains, so the setup takes at most 15 cycles of a tile's 2,176. From then on
each row's address is the previous one plus or minus the stride.

The row index walks in a direction that turns at the frame edges. It starts
downwards for stripe 0 and upwards otherwise, and it turns at row 0 and at row
``H-1``, so the edge row is never repeated and a second reflection follows
when the margin is longer than the frame (frames of at most 60 rows, and of
113 to 116 rows).

Read requests
~~~~~~~~~~~~~

A row is requested when a row slot is free, that is when fewer than 40 rows
have been requested and not yet freed by the feed. The free count comes from
the line-bank unit's ``rows_freed`` counter, copied into a ``half_clk``
register. A row that starts at beat ``p`` of a 4 KB page with ``p`` above 116
crosses the boundary. Its first burst has ``128 - p`` beats and ends on the
boundary, and its second burst takes the remaining ``p - 116`` beats from the
boundary. The slot is counted when the first burst is formed.

Each burst is formed in a request register (address, length and a valid
flag) while that register is empty. ``rd_axi_arvalid``, ``rd_axi_araddr`` and
``rd_axi_arlen`` are registers that load from it whenever they are empty or
``rd_axi_arready`` is high, so the ready input reaches only these load
enables and the request's valid flag, never the address arithmetic. The
request register is refilled in the cycle after it is taken, so at most one
burst leaves every two ``half_clk`` cycles. A row needs 12 cycles of read
data, so the request rate is six times what the data channel can use.
After a tile's last row the unit takes the next tile at once, so requests run
ahead into the next tile as far as the free slots allow.

Read data
~~~~~~~~~

``rd_axi_rready`` is the registered ``queue_room`` of the line-bank unit. An
accepted beat is registered with its bank address (``slot_base + b div 2``),
its bank pair (``b mod 2``) and its last-words flag (beats 10 and 11). Data
return in request order, so the unit only counts beats. A row ends on a beat
with ``rd_axi_rlast`` set after 12 beats of the row, so the end of the first
burst of a split row does not end the row. The receive side keeps its own slot
base, stepped by 6 modulo 240 at each row end, and its own row count.

Any beat with a response other than OKAY sets the tile's error flag. The beat
is written like any other. After the 128th row of a tile the flag is cleared
and, one cycle later, pushed into the done queue, so the read data inputs
reach only registers. The scheduler pops a done entry only as it pairs the
tile with the stitch unit's entry, and at most eight tiles are in flight, so
the done queue has eight entries and never overflows, however long
``desc_out_ready`` or the ISP returns hold pairing back. An assertion checks
this.

There is no burst list. Because every row is 12 beats whether it was split or
not, a beat count and the last flag locate every beat, and the 80-entry
burst tracking of two bursts a row is not needed.

Ports
~~~~~

================ === ===== ======== ====================================================
port             dir width clock    description
================ === ===== ======== ====================================================
half_clk         in  1
half_rst         in  1     half_clk synchronous reset
qtr_clk          in  1
qtr_rst          in  1     qtr_clk  reset of the queue sides in that domain
tile_push        in  1     qtr_clk  tile queue push
tile_desc        in  146   qtr_clk  tile descriptor (stripe, tile, height, in_base,
                                    in_stride used)
tile_room        out 1     qtr_clk  the tile queue has room
done_valid       out 1     qtr_clk  a tile has received all its beats
done_read_error  out 1     qtr_clk  a beat of that tile had an error response
done_pop         in  1     qtr_clk
rd_axi_*         \-  \-    half_clk AXI4 read master, as in the interface manual
beat_valid       out 1     half_clk a read beat for the line banks
beat_address     out 8     half_clk bank address of the beat's two words
beat_upper       out 1     half_clk the beat goes to banks 2 and 3
beat_last        out 1     half_clk the beat carries the last words of its row
beat_data        out 256   half_clk the beat
queue_room       in  1     core_clk every line-bank write queue has room for two beats
rows_freed       in  6     core_clk rows freed by the feed, modulo 64
================ === ===== ======== ====================================================

Reset
~~~~~

``half_rst`` holds ``rd_axi_arvalid`` and ``rd_axi_rready`` low and clears
the request and receive state, so no transfer is accepted in reset. The AXI
partner must be reset with ``rst_n``, because beats of bursts requested
before the reset are not expected afterwards.

The bits ``rd_axi_araddr[4:0]`` and ``rd_axi_arlen[7:4]`` are always zero, as
the interface manual defines the address as a multiple of 32 and the length
as at most 11.
