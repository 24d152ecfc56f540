Run pdn_01: a power grid with M7 straps, checked alone against the DRC deck
===========================================================================

The DRC misses of eco_03 (281 of M6.W.2 and 46 of V7.M7.EN.1) sit where the
M8 mesh crosses the M5 straps. pdngen joins the two by a via stack whose
landing pads on M6 and M7 are as tall as the 1.6 um mesh strap:

.. code-block:: text

   M6.W.2 83.433 35.792 83.487 37.328
   fail rule/M6.W.2: 281 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 46 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The trial grid replaces the stack with M7 straps of 0.544 um at a 10.8 um
pitch, joined to the M6 straps with a cut pitch of 0.078 um and to the M8
mesh with pdngen's default vias. It was built on the floorplan database of
eco_03, written to DEF and GDS and run through the sign-off command's DRC
check alone, with its default window sample and with ``--seed 2``:

================================ ============= ===========================
figure                           eco_03 grid   trial grid, seeds 1 and 2
================================ ============= ===========================
M6.W.2 markers                   281           0, 0
V7.M7.EN.1 markers               46            0, 0
rules judged beyond stock blocks 2             0, 0
================================ ============= ===========================

The check's cell comparison failed, as expected, since the floorplan
database has no placed cells. The trial was not routed, so its cost in M7
tracks, its IR drop and any rule that only routed wires would meet are not
known. It goes into ``flow/pdn.tcl`` once a whole run of the flow has
judged it.
