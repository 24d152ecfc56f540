The ring node runs on ``ring_clk``. Every incoming slot is registered into the
outgoing slot one cycle later. A request for node 0x10, with ``response`` and
``retry`` low, is taken into the mailbox when the mailbox is idle, and its slot
leaves empty. Any other request for node 0x10 is passed on as a retry answer,
and every other flit is passed on unchanged. A retry answer is the request
flit with ``retry`` and ``response`` set and ``error`` low.

Mailbox
~~~~~~~

The mailbox holds the request's write flag, address, data and tag, and its
state.

========= ========================================== ========================================
state     meaning                                    leaves when
========= ========================================== ========================================
IDLE      empty                                      a request is taken (to REQUEST)
REQUEST   ``req`` high toward ``sts_regs``           the synchronized ``ack`` rises (to
                                                     RESPOND), or the synchronized ``ready``
                                                     falls (to HOLD)
HOLD      access cut by ``rst_n``, ``req`` low       ``ready`` is high again (to RESPOND)
RESPOND   response waiting for an empty slot         the response is sent (to IDLE), or
                                                     ``ready`` falls first (to HOLD)
========= ========================================== ========================================

A request is taken only in IDLE, and only while the synchronized ``ready`` is
high and the synchronized ``ack`` is low, so the acknowledge of an earlier
access can never complete a new one. The response is sent in the first
incoming slot that is empty. It carries ``response`` set, node 0x10, and the
request's address, write flag and tag. A read response carries the read data
and a write response the written data. The read data is captured into the
data register of the mailbox, which ``sts_regs`` no longer samples once
``req`` is low.

An access that passes through HOLD is answered with a retry answer, with the
mailbox's data register in the data field. This happens when the
synchronized ``ready`` falls before the response has been sent, which is the
case for every access still in the mailbox when ``rst_n`` reaches the
registers.

Handshake
~~~~~~~~~

``req``, ``write``, ``address`` and ``write_data`` are registers. ``write`` and
``address`` change only when a request is taken, and ``write_data`` also takes
the read data in the cycle in which ``req`` falls. ``ack`` and
``ready`` enter through ``u_handshake_sync``, a two-bit ``sts_sync``. With
``sts_regs`` idle, an access takes two ``qtr_clk`` cycles for ``req`` to be
seen, one for the access, two ``ring_clk`` cycles for ``ack`` to be seen and
the wait for an empty slot, so a response leaves four to six ``ring_clk``
cycles after its request.

Reset
~~~~~

``ring_rst_n`` enters through ``u_reset_sync``, and the active-high
``ring_rst`` is its inverted output. While ``ring_rst`` is high the mailbox is
IDLE, ``req`` is low and no request is taken, so a request held in the mailbox
is lost. The pass-through register is not reset. Flits keep passing, and a
request for the node is passed on as a retry answer, so nothing arriving in the
two ``ring_clk`` cycles that the synchronizer adds after ``ring_rst_n`` rises
is lost. After the reset a request for the node is retried until the
synchronized ``ack`` is low and ``ready`` is high.

Ports
~~~~~

============== === ===== ===================================================
port           dir width description
============== === ===== ===================================================
ring_clk       in  1     ring clock
ring_rst_n     in  1     ring reset, active low, asynchronous
ring_in_valid  in  1     incoming slot holds a flit
ring_in_flit   in  64    incoming flit
ring_out_valid out 1     outgoing slot holds a flit
ring_out_flit  out 64    outgoing flit
req            out 1     access request, four-phase
write          out 1     access is a write, held while ``req`` is high
address        out 16    register word address, held while ``req`` is high
write_data     out 32    write data, held while ``req`` is high
ack            in  1     ``qtr_clk`` register of ``sts_regs``
read_data      in  32    held by ``sts_regs`` while ``ack`` is high
error          in  1     held by ``sts_regs`` while ``ack`` is high
ready          in  1     ``sts_regs`` is out of reset and has seen ``req`` low
============== === ===== ===================================================
