The register unit runs on ``qtr_clk``. It holds the configuration registers
of the interface manual's register map, presents them to the scheduler as
plain register outputs, and reads the scheduler's status signals, which are
registers of the same domain.

Access
~~~~~~

``req`` from the ring node enters through ``u_req_sync``. ``ready`` is a
register cleared by ``qtr_rst`` and set in the first cycle in which the
synchronized ``req`` is low. An access is made in the cycle in which ``ready``
is high, the synchronized ``req`` is high and ``ack`` is low. That cycle
performs the write, if any, and loads ``read_data`` and ``error``, and ``ack``
rises at its end. ``ack`` falls after the synchronized ``req`` has fallen.
``read_data`` and ``error`` change only at an access, so they are held while
``ack`` is high.

A request left high from before a reset is not taken, because ``ready`` waits
for ``req`` to be seen low. The ring node drops ``req`` when it sees ``ready``
fall, so the access is answered with ``retry`` and made again by the
requester.

Decode
~~~~~~

Global registers occupy word addresses 0x000 to 0x004 and the head registers
0x010 to 0x04F, head ``h`` at ``0x010 + 0x010*h``. Any other address is
unmapped. A read of an unmapped address returns zero with ``error`` set. A
write to an unmapped or read-only address (``ID``, ``TIME``, ``STATUS``,
``CREDIT``, ``QUEUE``) changes nothing and returns ``error``. Bits outside the
listed fields read as zero and are not stored, so the address registers hold
no bits below 5 (input) or 9 (output). Every configuration register resets to
zero.

``LINE_ERRORS`` is a 16-bit counter for each head (``line_errors``) with an
overflow flag (``line_overflow``), both cleared by ``qtr_rst``. The counter
adds one in every cycle in which the scheduler's ``line_error`` bit for the
head is high, and it stops at 0xFFFF. The flag is set in the cycle after a
``line_error`` finds the counter at 0xFFFF. An access to the head's offset
0xE, read or write, loads the counter and the flag into ``read_data`` (bits
15:0 and 16) and clears both, whatever the write data. A ``line_error`` in the
access cycle loads the counter with 1 instead and leaves the flag clear, also
when it finds the counter at 0xFFFF.

Revision cells
~~~~~~~~~~~~~~

``ID`` reads ``{BLOCK_CODE, FULL_REVISION, metal_revision}``: the block code
0x535453 and the full-layer revision 2 are constants of the read
multiplexer, and the four metal-revision bits come from four revision cells.
Each cell (``sts_revision_bit``, instance ``g_metal_revision[i].u_revision_bit``)
holds one ``TIEHIx1_ASAP7_75t_R`` (``u_tie_high``) and one
``TIELOx1_ASAP7_75t_R`` (``u_tie_low``). The bit's net is taken from the tie
of its value, given by ``METAL_REVISION`` in ``sts_regs``, and the output of
the other tie is left open. Both ties carry ``keep``, so synthesis neither
removes the open one nor folds the bit into the read logic. The placement
stage marks the eight ties and the four bit nets dont_touch before the tie
repair, which would otherwise give the load a new tie of its own, and then
places each pair beside the bit's load in the read multiplexer.

A metal revision flips a bit by moving the bit's net from the output of one
tie of its pair to the output of the other, on metal and via layers only, and
``METAL_REVISION`` changes with it in the RTL. No cell is added, removed,
moved or resized, and no spare cell is used. Sign-off judges such a change
with ``frozen`` (base layers, ports, pins and outline unchanged), ``equiv``
(the final netlist against the netlist synthesized from the changed RTL) and
``rtl`` (the final netlist against the changed RTL), besides the routing,
DRC, LVS and timing checks of every release. The project's revision check
(``make check-revision``) reads the synthesized netlist and the placed design
and fails unless each bit is driven by its own pair's tie of the value in
``METAL_REVISION``, both ties are present and the pair lies within 5 um of the
bit's load.

Ports
~~~~~

=============== === ========= ======================================================
port            dir width     description
=============== === ========= ======================================================
qtr_clk         in  1         unit clock
qtr_rst         in  1         synchronous reset
req             in  1         access request from the ring node, ``ring_clk``
write           in  1         held while ``req`` is high
address         in  16        held while ``req`` is high
write_data      in  32        held while ``req`` is high
ack             out 1         access done
read_data       out 32        read value, held while ``ack`` is high
error           out 1         unmapped address or write to a read-only register
ready           out 1         out of reset and ``req`` seen low since
head_enable     out 4         ``CTRL`` bits 3:0
tile_cost       out 16        ``TILE_COST``
in_base         out 4x2x35    input base bits 39:5, by head and address set
out_base        out 4x2x31    output base bits 39:9, by head and address set
in_stride       out 4x19      ``IN_STRIDE`` bits 23:5
out_stride      out 4x15      ``OUT_STRIDE`` bits 23:9
width_tiles     out 4x6       ``GEOMETRY`` bits 5:0
height          out 4x13      ``GEOMETRY`` bits 28:16
deadline        out 4x32      ``DEADLINE``
credit_inc      out 4x16      ``CREDIT_CFG`` bits 15:0
credit_max      out 4x16      ``CREDIT_CFG`` bits 31:16
time_count      in  32        ``TIME``
stripe_ready    in  4         ``STATUS`` bits 3:0
tiles_in_flight in  4         ``STATUS`` bits 11:8
credit          in  4x16      ``CREDIT``
queue_count     in  4x4       ``QUEUE`` bits 3:0
stripe_next     in  4x7       ``QUEUE`` bits 14:8
line_last       in  4x13      ``QUEUE`` bits 28:16
line_error      in  4         one count a cycle for ``LINE_ERRORS``
=============== === ========= ======================================================

Change history
~~~~~~~~~~~~~~

Release 2.0 adds the revision cells and splits ``ID``'s low byte into a
full-layer and a metal revision, so ``ID`` reads 0x53545320. Releases 1.0 to
1.3 read a constant ``ID_VALUE``.

Release 1.3 adds ``line_overflow`` and clears ``LINE_ERRORS`` on any access.
In releases 1.0 to 1.2 the clear term included ``write``, so only a write
cleared the counter, a count in the cycle of that write was lost and bit 16
read as zero. ``ID_VALUE`` is 0x53545302 in release 1.3, 0x53545301 before.
