Run clock_detour: the routed detour of clock_gate_62_clone_4's net
===================================================================

Release 1.2's clock slew at TT is 58.7 ps at ``u_stitch.hold_address[6]``,
one of the 17 registers on ``clock_gate_62_clone_4_clock``. The gate and 9
``hold_data`` registers sit at x 277.7 to 279.4 um, east of the stitch SRAM
``u_stitch.u_stage1.u_macro`` (x 258.56 to 275.28 um), and the 8
``hold_address`` registers at x 252.5 to 254.1 um, west of it by its pin edge.
The SRAM obstructs M1 to M4, so M6 is the only horizontal layer across it.

Cause
-----

The detour was drawn by the global router. In run release_05 the net's wire
is the same 79.64 um in ``route.odb``, ``eco_slow.odb``, ``eco.odb`` and
``final.odb``, so neither ECO pass touched it, and it follows its 83 guides of
``global_route.odb`` box for box: over the SRAM's top edge (144.72 um) on M6
at y 144.8 um, with M5 and M7 climbing to it. Release_04's guides crossed the
SRAM on M6 in the gcell row at y 120.27 um and its wire took track y 120.784.
No blockage lies on the path, the placement of the net is the same in both
runs, and its pins are reached on M4 and M5 once the net is routed again.

Over the SRAM the direct rows (y 119.70 to 127.68 um) carry the M6 guides of
48 other nets in release_05 against 42 in release_04: the write-data inputs of
both stitch SRAMs from their drivers east of stage1 (``u_stitch.bank1_write_data[*]``,
``net6044`` to ``net6062`` and ``net6616`` to ``net6642``), with
``u_stitch.address_prefix``, ``net9114`` and ``_25900_``. The row that held
release_04's clock guide carries 4 of them against 2. The routing stage's
global route, run again on each release's own database with its settings,
detours both nets, and it goes straight only with the M6 reserve taken off:

.. code-block:: text

   release_04, M6 adjustment 0.2           Net clock_gate_62_clone_4 global route wire length: 102.60um
   release_05, M6 adjustment 0.2           Net clock_gate_62_clone_4_clock global route wire length: 99.18um
   release_05, M6 adjustment 0.0           Net clock_gate_62_clone_4_clock global route wire length: 62.70um
   release_05, no double-spacing rule      Net clock_gate_62_clone_4_clock global route wire length: 100.32um

So the direct rows are at the global router's M6 capacity in both releases,
and release_04's straight guide was a near miss rather than a different
layout. In release_05's routed database that track of release_04 is taken by
``net6621``, but M6 track y 126.544 um is free across the SRAM with both
neighbours that the double spacing needs. It lies in the gcell row that the
VSS stripe at y 126.73 um shares, to which the global router gave no guide in
either release. No other net has to move for a short path.

Fix
---

``flow/eco_metal_route.tcl`` routes the listed nets of a metal-only change
with every other net held. The patched database is written as DEF, a session of its own reads it with the
kit's LEFs, every other net becomes special with its shapes as special wires,
and the listed nets are routed globally and in detail alone. Their wires are
then decoded and encoded again into the patched database itself, which is
never read back from the DEF. The DEF carries none of the dont_touch marks of
540 cells and 60 nets, none of the guides of 51,757 nets, none of the 21 block
properties (bus bit order and the sizing limits) and none of the access points
of 188,563 pins. Clock nets are routed in a first round and held for the
signal nets, each round in a session of its own:

.. code-block:: text

   ECO_DB_IN=patched.odb ECO_NETS=nets.txt ECO_DB_OUT=routed.odb openroad -no_init -exit flow/eco_metal_route.tcl

On a copy of release_05's final database with only
``clock_gate_62_clone_4_clock`` listed:

.. code-block:: text

   eco metal route, clock nets: the DEF carried dont_touch on 0 of 540 cells
   eco metal route, clock nets: 51756 nets held as special wires, 1 to route
   eco metal route, clock nets: hold nets                        8.1 s
   eco metal route, clock nets: global route                     0.8 s
   [INFO DRT-0199]   Number of violations = 0.
   eco metal route, clock nets: detailed route                  22.7 s
   [INFO ANT-0002] Found 0 net violations.
   eco metal route: 1 nets routed in 41.1 s, 0 violations after detailed routing

The new wire runs straight on M6 track y 126.544 um from x 253.58 to 277.61
um. The slew was read in a session of the TT libraries with ``func.sdc``,
propagated clocks and an extraction by the kit's rule file, at every register
clock pin. On release_05's own database that session reads the 58.66 ps that
sign-off reports.

=================================== ============== ==============
figure                              release_05     trial
=================================== ============== ==============
wire length                         79.64 um       51.48 um
on M2 / M3 / M4                     6.64 / 26.58 / 0.64 / 5.72 /
                                    1.60 um        5.55 um
on M5 / M6 / M7                     19.45 / 21.98  15.56 / 24.00
                                    / 3.39 um      / 0 um
slew at the gate's output, TT       38.6 ps        30.7 ps
worst slew on the net, TT           58.66 ps       33.77 ps
worst register clock slew, TT       58.66 ps       53.22 ps
                                                   (u_feed.hold_data[0][9])
clock arrival, hold_address, TT     234.2-234.8 ps 224.5-225.0 ps
nets rerouted                       none           1
violations after detailed routing   none           0
nets whose wires differ from input  none           1 of 51,918
cells changed, fill cells           none           0, 116,582 kept
unused spare cells with dont_touch  540 of 540     540 of 540
=================================== ============== ==============

The shapes of every net, special nets and supplies included (1,143,380
shapes), were compared with the input database: only the listed net differs.
Its wire changes M2 to M7 and the vias V1 to V6. Timing through its 17
registers, without the derates, moved from +57.1 to +58.7 ps of hold at SS
and from +19.9 to +19.8 ps at FF. As a test of the two rounds, the clock net
with five of the bus nets took the same clock wire and changed exactly those
six nets, in 78 s.

Not run: sign-off on the trial database, timing at every corner with the
derates, and the deck's DRC of its GDS. The global router's own edge
capacities could not be read, since its congestion heat map is empty outside
the GUI (GUI-0072). The first version of the stage routed both rounds in one
session, and the second detailed route stopped with DRT-0218 on every net.
