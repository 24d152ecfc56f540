Worsted-STS integration notes
=============================

``sts`` is a hard block of 293.76 x 146.88 um for the chip level. It takes
``core_clk`` at its south-west corner, divides it by 2 and 4 itself and
forwards the divided clocks to its AXI and descriptor partners. The ports and
their behaviour are defined in the interface manual, and the internals in the
specification. Every figure below is release 2.0's, from run release_07, unless its
section names another run.

Release 2.0
-----------

Release 2.0 is the block's second full-layer revision. Its abstract is
293.76 x 146.88 um, twice as wide as tall. That is 4.32 um wider than release
1.2's and as tall, and every pin has moved (see Pins), so release 2.0 does not
drop in for release 1.2. ``ID`` reads 0x53545320, whose low byte gives the
full-layer revision (2) and the metal revision (0) (interface manual, global
registers). For software it differs from release 1.2 in ``LINE_ERRORS``, which
clears on any access and carries ``OVERFLOW`` in bit 16, as in release 1.3,
and in the retry answer of the register ring, which now carries ``response``
as well as ``retry`` (interface manual, register map and register ring flits).
Releases 1.2 and 1.3 and their views are built from commit 8e9f27a, whose
integration notes describe them.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/sts/views``, one OpenROAD session for each corner, and then times the
Liberty models at their boundary (``make boundary`` repeats that check alone).
``make views-commit`` copies the abstract, the Liberty models and the
top-level constraints into ``views/``, and the sign-off run compares those
copies with the views just built. The committed copies were written from the
final database of run release_07.

============================ ==================================================================
view                         contents
============================ ==================================================================
``sts.lef``                  abstract with signal pins on their edges, obstructions on M1 to M7
                             and the supply mesh on M8 and M9 as pin shapes
``sts_slow.lib``,            timing model of one corner (SS, TT, FF), each written in a session
``sts_typical.lib``,         with only that corner loaded
``sts_fast.lib``
``sts_slow.sdc`` and so on   top-level constraints of the same corner, standalone, with every
                             value resolved
``sts.v``                    final netlist, scan included (build only)
``sts_CORNER.spef``          parasitics extracted from the final layout (build only)
``sts.sdc``                  the block constraints as written for the netlist, for a flat run
                             (build only)
``final.gds``                layout in ``build/sts``, with the SRAMs left as the kit's empty
                             abstract cells (fakeram_256x128), which the chip level must fill
============================ ==================================================================

Every arc of a model is related to ``core_clk`` or ``ring_clk``, and includes
the block's own clock tree. ``half_clk_out`` and ``qtr_clk_out`` have a
positive unate arc from ``core_clk`` that follows the forwarded trees, so the
top level propagates ``core_clk`` through the model to the forwarded ports.
Because the divided clocks exist only inside the block, the top-level
constraints give the AXI ports a two-cycle and the descriptor ports a
four-cycle multicycle path against ``core_clk``, with hold at the launching
edge. The ISP and ring budgets count from the mean clock arrival at the
block's registers, which differs by corner, so each corner has its own
constraints file.

===================== ========= ========= =========
figure, ps            SS        TT        FF
===================== ========= ========= =========
mean ``core_clk``     272.2     220.9     194.6
arrival at registers
mean ``ring_clk``     69.2      56.5      50.2
arrival at registers
``half_clk_out``      289.1     224.0     187.0
from ``core_clk``
``qtr_clk_out``       287.5     215.0     174.6
from ``core_clk``
===================== ========= ========= =========

The forwarded clock figures are the rising edge at the port with the early
derate (views of release_07, ``make boundary``). The models leave out the
clock port's driving cell, so the mean arrivals are 4 to 21 ps below those of
the block's own sign-off.

Pins
----

Signal pins sit on M4 on the east and west edges and on M5 on the north and
south edges. Positions are the centres along the edge, in um from the
south-west corner.

====================================== ======= ===== ======= ===============
pins                                   edge    layer count   position, um
====================================== ======= ===== ======= ===============
``rd_axi_``                            north   M5    311     111.3 to 141.1
``wr_axi_``                            north   M5    345     232.1 to 265.2
``half_clk_out``                       north   M5    1       239.0
``isp_feed_``                          east    M4    101     58.3 to 67.9
``isp_ret_``                           east    M4    132     68.0 to 80.6
``desc_in_``                           west    M4    66      85.1 to 146.1
``desc_out_``                          west    M4    66      78.8 to 85.0
``qtr_clk_out``                        west    M4    1       78.7
``ring_clk``                           west    M4    1       78.6
``ring_in_``                           west    M4    65      72.3 to 78.5
``ring_out_``                          west    M4    65      66.0 to 72.3
``ring_rst_n``                         west    M4    1       69.3
``core_clk``                           south   M5    1       5.3
``scan_``                              south   M5    18      8.4 to 44.3
``rst_n``                              south   M5    1       43.4
====================================== ======= ===== ======= ===============

The positions are those of the placed database of run release_07, whose pins
the later stages keep.

Clocks
------

``core_clk`` enters at the south-west corner. Its tree reaches the SRAMs and
the flops north and east of it, and the divider gates sit next to the pin.
The chip tree must bring ``core_clk`` to that pin, and the models'
clock-tree arcs give the block's insertion delay for balancing the partners.

======================== ============= ============= ==========
tree                     SS, ps        FF, ps        limit, ps
======================== ============= ============= ==========
``core_clk``             326.3         232.0         350
``half_clk``             315.5         226.6         420
``qtr_clk``              345.0         235.0         420
``ring_clk``             98.9          64.6
``half_clk_out``, port   337.9         216.2
``qtr_clk_out``, port    335.0         201.6
======================== ============= ============= ==========

These are the latest arrivals with 5% OCV and the clock port driven by
BUFx4_ASAP7_75t_R, from the flow's own clock report on the routed trees of
run release_07 (its own extraction of the clock ECO stage's database) in
functional mode; the same report on sign-off's parasitics of the final
database (``make clock-report``) gave the same figures at SS and FF.

The NoC adapter must clock its AXI side from ``half_clk_out`` and the sensor
receivers must clock their descriptor ports from ``qtr_clk_out``, each from
the port and without a divider of their own. The AXI and descriptor budgets
count from these clocks at the block's pins, so the partners' clock trees
below the pins count against their budgets. The ISP is clocked by
``core_clk`` and must be balanced to the block's mean arrival, and the
register ring by ``ring_clk``, which is asynchronous to the other clocks.

During ``rst_n`` the forwarded clocks keep running, with no divided edge in
the two windows that the specification's clock unit section gives, one at the
assertion and one at the release. No divided period is ever shorter than
nominal. From the release, the first divided edge falls on the
eighth core edge after the one at which the synchronizer first samples
``rst_n`` high, and the phase is fixed from then on.

Boundary timing
---------------

``scripts/boundary_timing.py`` reads each corner's Liberty model with that
corner's top-level constraints in an OpenSTA session of its own, on a wrapper
that instantiates the block with the kit's cells for the input drivers. The
partners are the constraints' input and output delays: a NoC register on
``half_clk_out`` at 0.9 ns, a receiver register on ``qtr_clk_out`` at
2.0 ns, the ISP on ``core_clk`` at 0.4 ns and the ring at 5.0 ns, with 5% OCV.
The check fails when a forwarded port is not reached by ``core_clk`` through
the model, on a generated-clock fault, on a negative slack and on an
interface without a timed path.

The table gives the worst slack in ps of the views of release_07 next to the
block's own port timing in the sign-off run of release_07 (``signoff run --record``,
flat layout, extracted parasitics, 5% OCV): for each interface, the worst
slack of the paths from its input ports or to its output ports in the
command's timing tables (``timing/func/SS``, ``TT`` and ``FF``, file
``sta.tsv``), reset inputs left out (``make port-slack``,
``scripts/port_slack.py``).

=========== =========== =============== =============== =============== ===============
corner      interface   boundary setup  boundary hold   own setup       own hold
=========== =========== =============== =============== =============== ===============
SS          AXI in      380.5           125.4           291.2           104.7
SS          AXI out     533.7           107.8           524.4           81.1
SS          desc in     1253.9          188.6           1114.5          168.0
SS          desc out    1515.8          164.7           1513.8          146.8
SS          ISP in      189.3           107.2           129.6           65.6
SS          ISP out     144.0           192.5           162.7           194.3
SS          ring in     3872.2          75.8            3816.4          64.3
SS          ring out    4357.2          139.7           4362.2          136.6
TT          AXI in      596.7           72.0            525.3           55.8
TT          AXI out     676.0           75.5            669.3           56.3
TT          desc in     1487.7          111.1           1362.3          95.5
TT          desc out    1620.5          119.9           1619.2          106.9
TT          ISP in      282.2           74.5            237.9           41.3
TT          ISP out     281.6           129.3           296.8           132.8
TT          ring in     4137.4          48.5            4098.7          39.6
TT          ring out    4478.8          89.2            4482.6          87.9
FF          AXI in      705.0           40.6            642.3           26.4
FF          AXI out     756.4           59.5            751.0           44.5
FF          desc in     1619.4          63.3            1501.7          50.3
FF          desc out    1674.3          96.0            1673.6          85.8
FF          ISP in      333.6           58.6            296.6           30.2
FF          ISP out     358.4           92.3            371.4           96.3
FF          ring in     4286.9          35.9            4258.0          28.4
FF          ring out    4546.0          60.6            4549.1          60.1
=========== =========== =============== =============== =============== ===============

The boundary figures are better than the block's own on every input (by up
to 139 ps in setup on the descriptor inputs, 89 ps in setup on the others and
42 ps in hold), because a model's setup and hold values are scalars that
carry no derate, while the flat run derates the data and clock paths inside
the block. The chip level must therefore keep margin on the inputs, in
particular for hold at FF, where the interfaces' own input hold slack is 26
to 50 ps. Outputs agree within about 19 ps.

The check was seen to fail on a copy of release_07's typical model whose
``qtr_clk_out`` arc had been removed (``make boundary-case``)::

   FAIL typical: Warning 1062: generated clock qtr_clk_out source pin qtr_clk_out missing paths from master clock core_clk.
   FAIL qtr_clk_out is not reached by core_clk through the model (typical)
   FAIL typical: desc in hold slack -104.0 ps
   boundary timing FAIL

Resets
------

``rst_n`` must be the interface reset (ARESETn) of the NoC adapter's AXI
ports, of the ISP port and of the sensor receivers' descriptor ports, so that
a reset of the block in mid-traffic leaves no burst, ISP beat or descriptor
handshake half done on the other side. ``ring_rst_n`` resets only the ring
node, and the ring keeps flowing through it.

============== ========================== ==============================================
reset          minimum length             notes
============== ========================== ==============================================
``rst_n``      32 ``core_clk`` cycles     the partners' own minimum lengths apply too
``ring_rst_n`` 8 ``ring_clk`` cycles      requests to the node are retried meanwhile
============== ========================== ==============================================

Both resets pass two-flop synchronizers, and the top-level constraints bound
them by 2 ns without clock latency and with no hold check. The valid and
ready outputs fall a few cycles of their port's clock after the reset input
falls, and rise only after the release sequence ends, one ``qtr_clk`` period
after the first divided edge.

AXI masters
-----------

The masters carry no ID, size, burst type, cache, protection or user signals.
The adapter must drive the AXI4 defaults for them: ID 0, a size of 32 bytes and
INCR bursts. Write strobes are used, so the adapter must pass ``wr_axi_wstrb``.
The address and length ports are full AXI4 widths, and their low address bits
and high length bits are constant zero by construction.

ISP
---

The ISP must echo bits 1:0 of ``isp_feed_user`` on ``isp_ret_user`` of the
return beat at the same position of the same row. The stitch unit counts
return beats by position and reports a framing error in the tile-done
descriptor otherwise. On a tile whose ``isp_feed_user`` bit 2 is set, the last
of its tile row, the ISP must mirror its own right margin, since the block
writes the last 8 columns of the frame from that tile. The ISP must keep its
port in reset with ``rst_n``.

Register ring
-------------

The node answers to node number 0x10. A request that finds the node busy, or
that arrives while the node or the register side is in reset, returns as a
retry answer (``response`` and ``retry`` set, ``error`` low) and must be sent
again.

Scan
----

The block is full scan with eight chains. ``scan_mode``, ``scan_en`` and
``scan_in`` must be tied low in functional operation. In test mode
``scan_mode`` opens every clock gate and bypasses the dividers.

====== =========== ====== ====================================================
chains clock       flops  notes
====== =========== ====== ====================================================
0 to 6 core_clk    1,588  each (1,587 in chain 6), the three synchronous domains
                          mixed
7      ring_clk    128    the ring node's own chain
====== =========== ====== ====================================================

The chain lengths are those of run release_07's placed database. Both clocks
shift at 10 ns, so a full load takes 15.9 us. Every chain inverts
at each stage, since the kit's scan flops have only an inverting output, and
``scan_out`` is low while ``scan_en`` is low.

Spare cells
-----------

The block holds 30 clusters of spare cells for a metal-only change, 480 spare
cells and 60 tie cells (63.0 um2) that are counted apart from the logic. Each
cluster contains 3 INVx1, 2 BUFx2, 2 NAND2x1, 2 NOR2x1, 1 AOI21x1, 1 OAI21x1,
1 XOR2x2, 2 AO22x1, 2 SDFHx1, 1 TIELOx1 and 1 TIEHIx1, all RVT, with the cells
of cluster ``c`` named ``spare_c_0`` to ``spare_c_17``. Outputs are open and
inputs are on the cluster's tie nets ``spare_c_low`` and ``spare_c_high``.
The spare flops are clocked from a ``core_clk`` leaf and hold 0. The cells of
a cluster lie within about 3 um of its centre. The centres are those of the
routed database of run release_07.

=========== ========================================= ====================== =============
clusters    area                                      x of centres (um)      y (um)
=========== ========================================= ====================== =============
0 to 6      logic band, west to east                  24.0, 64.7, 105.4,     16.2
                                                      146.1, 187.0, 227.8,
                                                      268.5
7 to 13     logic band, west to east                  as clusters 0 to 6     44.3
14 to 17    west column                               25.5                   69.2, 90.8,
                                                                             112.4, 134.0
18, 19      channel of ``u_bank0`` and ``u_bank1``    72.2                   80.3, 123.2
20, 21      channel of ``u_bank2`` and ``u_bank3``    117.7                  79.9, 123.2
22, 23      channel of ``u_overlap0`` and             163.2                  79.9, 123.0
            ``u_overlap1``
24, 25      channel of ``u_overlap2`` and             208.6                  80.0, 123.4
            ``u_overlap3``
26, 27      channel of ``u_stage0`` and ``u_stage1``  254.1                  80.1, 123.4
28, 29      east strip                                283.9                  80.2, 123.1
=========== ========================================= ====================== =============

Every cell and tie net of the set is dont_touch. A change must clear that mark
on what it rewires, since OpenDB refuses to disconnect a dont_touch net or
cell. A spare flop that takes on a function joins the scan chain of its clock
leaf (specification, Scan).

Power
-----

The supply is 0.7 V. The block's supply pins are the straps of its mesh:
VDD and VSS alternate on M9 (vertical, 1.6 um wide, 26 for VDD and 27 for
VSS) and on M8 (horizontal, 1.6 um wide, 13 for VDD and 14 for VSS). The chip grid must join
them from M9, or on M8 between the block's straps. Static drop adds across
the levels, so the chip grid's own drop above these pins comes on top of the
block's.

====== =============== ===============================================
rail   static drop     worst point
====== =============== ===============================================
VDD    6.7 mV, 0.96%   ``clkbuf_6_25_0_core_clk_regs`` (115.3, 77.0)
VSS    5.1 mV, 0.72%   ``clkbuf_1_0__f_core_clk`` (206.3, 75.1)
====== =============== ===============================================

These are from the sign-off run of release_07, with ideal supplies on the M9
pin shapes and each SRAM counted at 1.5 mW. The block takes about 1.0% of the
3% limit on VDD, so the chip grid has about 14.3 mV (2.0%) of it left above
these pins on that rail unless the limit is shared out again.

Every SRAM is clocked through a gate in its wrapper that passes the clock only
in the cycles in which the SRAM is selected, and scan shift clocks it through
the gate's test enable. The fakeram view charges 1.345 pJ on every clock edge
whether the SRAM is selected or not, so the gates take about 18 mW off the
workload's power (estimated from release 1.1's sign-off activity). That saving
rests on the model's power view. A compiled macro that gates its own clock on
its select would save less than this model shows, since it would not charge
the full array for an unselected edge in the first place, and the block's
power with such a macro must be read from the macro's own datasheet.

Estimates
---------

The SRAM has only a typical Liberty view, and the block's sign-off applies a
10% derate to it at every corner. Every timing figure above that includes an
SRAM path, the models' arcs through the line banks, overlap stores and
staging SRAMs included, is therefore an estimate. The drop figures take the SRAMs at their stated power.
