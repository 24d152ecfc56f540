Run pdn_02: the M7-strap grid of pdn_01 through the flow, stopped at the ECO stage
==================================================================================

The whole flow ran from the power grid stage with the trial grid of pdn_01
(M7 straps of 0.544 um at a 10.8 um pitch joined to M6 and M8) and every
other script as in commit 41c1502, in a build folder of its own. It stopped
in the ECO stage's second detailed route when the session ended, so it has no
final database, GDS or sign-off run, and the grid is still not in
``flow/pdn.tcl``.

Placement and the clock tree came out as in eco_03 (stage end at -11.34 ps of
setup on the flow constraints, all on scan-enable pins, and +6.19 ps of hold).
The straps took 2.5% of M7 in global routing, with no overflow on any layer:

.. code-block:: text

   M7              822003         20864            2.54%             0 /  0 /  0
   Total          4713755        917540           19.47%             0 /  0 /  0
   global routes: 0.0 ps of setup slack without scan-enable pins, 4.6 ps of hold slack

======================================= ============== ==============
figure                                  route_05       pdn_02
======================================= ============== ==============
routing resource, all layers            4,796,886      4,713,755
detailed-route violations, iterations   17,645, 1,891  17,499, 1,956
final detailed-route violations         0              0
routed wire length                      519,443 um     521,338 um
detailed routing time, 8 threads        40 min         32 min
ECO slow pass on extracted wires, SS    -2.8 / +2.7    -0.0 / +4.2
hold at FF before the ECO's repair      -13.1 ps       -14.2 ps
======================================= ============== ==============

The setup figures of the ECO's slow pass are on the flow constraints, whose
worst endpoints are scan-enable pins. DRC, IR drop and timing on the final
database were not measured.
