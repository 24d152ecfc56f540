Run route_04: detailed routing to zero violations
=================================================

The routing stage ran on the clock-tree database of this round (the cts_04
tree on a new placement with the tie-fanout repair) with the clock rule at
double spacing and the layer's own width. Every routing layer of the kit
allows only the widths of its ``LEF58_WIDTHTABLE`` (0.024 um, then 0.12 um on
M4 and M5; 0.032 um, then 0.16 um on M6 and M7), so the double-width rule of
route_03 asked for a width that the layer does not have. Its joins to
normal-width vias were the Rect Only markers that kept route_03 from
converging.

The first attempt stopped at the start bar with FLW-0041 at -13.3 ps of hold
slack. The worst hold path had its core_clk capture at 270.9 ps at the fast
corner, while the fast corner alone gives core_clk at most 236.7 ps. With both
corners in one session the divided clocks carry part of the slow latency, so
the bar for hold was set to -50 ps and the ECO stage repairs hold one corner a
session. Global routing now is a stage of its own, and detailed routing
restarted from its database. A second attempt stopped at once on DRT-0509, as
``-bottom_routing_layer`` is deprecated; the layers now come from
``set_routing_layers``.

.. code-block:: text

   Total          4796886        918820           19.15%             0 /  0 /  0
   global routes: 0.0 ps of setup slack without scan-enable pins, -13.3 ps of hold slack
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:57:39, elapsed time = 00:39:12, memory = 11898.11 (MB), peak = 13295.16 (MB)
   [INFO ANT-0002] Found 0 net violations.

======================= ============== ==============
iteration               route_03       route_04
======================= ============== ==============
0                       22,899         17,696
1                       4,858          1,852
2                       4,117          1,170
3                       about 3,400    18
4                       not run        0
======================= ============== ==============

The routed wire length is 522,363 um with 643,621 vias, at 8 threads. The kit
has no antenna rule in its technology LEF, so ``check_antennas`` finds
nothing to judge. Timing on the routed wires is read in the ECO stage.
