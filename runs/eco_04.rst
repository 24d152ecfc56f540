Run eco_04: the ECO stage keeps the routed wires of the nets that it does not change
====================================================================================

The ECO stage of eco_03 repaired the routed database and then destroyed every
signal and clock wire and routed the whole design again, because the
incremental route of eco_01 had stopped on thousands of "pin not visited" and
"checkConnectivity break" errors on nets that the pass had not touched.

Cause
-----

The guides were not the cause. On the eco_03 routing database every pin of
every net overlaps one of that net's stored guides. The EST-0026 warnings of
the global routing stage are printed while ``detailed_placement`` updates the
estimated parasitics from the routes still held in memory, before the second
global route replaces them.

The cause is ``extract_parasitics``, which the ECO stage runs on the routed
database ahead of its repairs. Extraction puts every wire of the database in
driver order and rewrites it in place, and it drops the router's patch shapes.
Written out as DEF, the eco_03 routing database holds 103,646 patch rectangles
in its signal nets and takes 70.8 MB; after extraction in the same session it
holds none and takes 37.4 MB. The detailed route of eco_01 then read these
rewritten wires as the routing of every untouched net:

.. code-block:: text

   Completing 30% with 760605 violations.
   Error: _00000_ 6 pin not visited #guides = 56
   Error: checkConnectivity break, net rd_axi_rresp[1]

A detailed route of the eco_03 routing database in a fresh session, with no
extraction and no change, had no violation at 30% of its first iteration.

Fix
---

Before extraction each net's wire is copied to the net's global wire, and it
is put back once the SPEF is written; the database written out as DEF after
extraction and restore is the same, byte for byte, as before. After the
repairs the wires go from every net on a new or resized cell and from every net
whose pins changed. The routing then runs in a session of its own
(``flow/eco_route.tcl``): one ``global_route`` gives the open nets guides, and
``detailed_route`` routes them and keeps the other wires.

Two further faults were met on the route_06 database, whose fast pass added
615 hold buffers, most of them on the AXI read-data inputs at the mouth of the
channels between the line-bank SRAMs:

.. code-block:: text

   eco fast: 1109 cells added or resized, wires taken off 0 nets, 2186 nets to route
   M6              692416          8790            1.27%             4 /  0 / 127
   Total          3765194         94326            2.51%             8 /  8 / 373
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing counts the kept wires against the tracks, and at the channel
mouths they leave one to six tracks a gcell edge. Fifty extra iterations left
all 373 overflows in place, so the stage now takes the guides after five
iterations (``-allow_congestion``) and lets detailed routing move the
neighbouring wires. In the session of the repairs the same global route
stopped the pass as well, and the repair session now only writes its
database. A wire-dominated slew miss (a 136 um AXI ready net across the SRAM
row) is now mended by a buffer halfway to its failing loads instead of one
more drive step. That code ran once, in a scratch session on the route_06
database and its SS parasitics, where it placed a BUFx4 at (140.7, 97.9) um on
the ready net and the slew report came out empty. No ECO pass has used it since:
the slow pass of eco_04 fixed that net by a drive step before the change, and
eco_05 met no slew miss.

Holding global routing incremental around the repairs
(``global_route -start_incremental`` before the first edit) stopped
``repair_timing`` with GRT-0703 and was not used.

Results
-------

Slow pass on the route_06 database, 8 threads (the slow pass changed 55 cells):

.. code-block:: text

   worst slack max 70.22          (before the pass, SS, extracted)
   worst slack min -4.67
   _91849_/B   320.00  332.15  -12.15 (VIOLATED)
   [INFO DRT-0199]   Number of violations = 220.
   [INFO DRT-0267] cpu time = 02:26:25, elapsed time = 00:19:11
   worst slack max 70.15          (after the pass)
   worst slack min 19.75

The router's first two iterations cover the whole die, whatever the number
of open nets, and take about 9 minutes each at 8 threads; the later ones work
only around their markers. Detailed routing of the pass took 19 minutes
against 31.5 for the whole design, and started from 220 violations against
17,645.
