Run place_06: placement density from the logic band, fanout and wire bounds, clock unit at its corner
======================================================================================================

In the eco_03 layout the south-east quarter of the logic band was empty while
the strip west of the SRAM row was packed. The placer's target density was
0.60, but the band (core less the SRAMs) holds cells for only 30% of its area,
so the cells gathered at 60% in half of it. The stage now derives the target
from the band's utilization plus ten points for the repair buffers, the trees
and hold repair:

.. code-block:: text

   logic band utilization 30.0%, placement density 0.41
   [WARNING GPL-0302] Target density 0.4100 is too low for the available free area.
   Automatically adjusting to uniform density 0.4400.

The feed and stitch units then moved toward the ISP pins on the east edge by
themselves, with no region. The clock unit's dividers had been drawn to the
middle of the band by the fanout of their gates, 150 um from the south-west
corner where the clock tree stage puts the gates; its 13 cells are now set
beside the clock pin after global placement and legalized there.

Repair on the placed design now splits nets of more than 20 loads
(``set_max_fanout`` in the flow's constraints only) and wires over 150 um, with
20% slew and capacitance margins, after the 50-load net of eco_03 passed
repair on its estimate and broke the FF slew limit once routed. After
placement the largest fanout is 20 and the longest signal net spans 156 um
(half perimeter).

Mean position of each unit's named cells in x (core 2 to 292 um; feed SRAMs at
143 to 234 um, staging SRAMs at 234 to 280 um), read from the placed databases:

============== ========== ==========
unit           eco_03     place_06
============== ========== ==========
``u_clocks``   118.5      12.9
``u_feed``     187.6      217.1
``u_stitch``   222.3      249.4
``u_fetch``    131.0      193.7
``u_sched``    27.2       35.6
``u_regs``     76.4       121.0
============== ========== ==========

================================== ========== ==========
figure                             eco_03     place_06
================================== ========== ==========
global placement HPWL              351,808 um 419,259 um
legalized HPWL after mirroring     413,754 um 475,786 um
worst setup slack, placed (SS)     -11.2 ps   +57.2 ps
worst setup slack after the tree   -11.3 ps   +5.9 ps
worst hold slack after the tree    +6.2 ps    +16.5 ps
largest fanout after placement     50         20
================================== ========== ==========

Spreading costs 15% of wire length. The register unit moved east toward the
middle of the band, away from the west column that the specification gives
it; it was not guided, since its 90 flops have no timing-critical path to the
ring pins. Global and detailed routing of this placement are in run route_06.
