Run pdn_03: static drop of the M7-strap grid on the routed database of pdn_02
=============================================================================

The grid of eco_03 dropped 2.99% on VDD against the 3% limit. Its via stacks
from the M8 mesh stood only on the core's M5 straps, and no core M5 strap
crosses the SRAMs, so the SRAM current ran along M6 to the channels before it
could rise. The worst nodes were the SRAM clock buffers at the top of the
channels and the overlap-store SRAMs themselves. The grid of pdn_02 adds M7
straps at the mesh pitch, joined to every M6 strap, so the current rises over
each SRAM where it is drawn.

The drop was solved with ``analyze_power_grid`` on the routed databases of
pdn_02 and eco_03 (unfilled, before the ECO stage), for VDD and VSS, in two
settings:

- finishing stage: the drop analysis of the finishing stage unchanged, with the
  typical Liberty views and ``func.sdc``, the platform's RC with M8 and M9 set
  by ``set_layer_rc``, each SRAM set to 1.5 mW and the logic at the default
  activity.
- sign-off: the kit's sheet resistances with M8 and M9 at 0.401 ohm per
  square, and every instance at its power in the sign-off power report of
  eco_03, with 1.5 mW added to each SRAM. No Liberty is read in this session.

Both run ``global_connect`` first, as the finishing stage does, because the
buffers added after the grid stage have no supply connection in the routed
database. Without it the solver left out 10,077 instances with 12.0 mW.

With Liberty read, the solver adds the power set by ``set_pdnsim_inst_power`` to
the instance's Liberty power, while its report shows only the set figure. On
the final database of eco_03 with the sign-off powers, VDD dropped 5.41% with
Liberty read and 2.99% without it, which is the sign-off figure. The finishing
stage's analysis therefore counts each SRAM at its Liberty power plus 1.5 mW,
as sign-off does, although its log gives a total of 60.1 mW.

The pdn_02 database in the sign-off setting:

.. code-block:: text

   workload power on 64271 instances: 66.91 mW, 93 instances without power
   Net              : VDD
   Worstcase IR drop: 7.94e-03 V
   Percentage drop  : 1.13 %
   Net              : VSS
   Worstcase IR drop: 7.37e-03 V
   Percentage drop  : 1.05 %

====================== =========================================== ===========================================
figure                 eco_03 grid, eco_03 routed                  M7-strap grid, pdn_02 routed
====================== =========================================== ===========================================
VDD, finishing stage   3.05%, ``sram_clock_buffer_8`` (169.02,     1.27%, ``place4770`` (169.48, 114.21)
                       144.45)
VSS, finishing stage   2.55%, ``u_feed.u_overlap2.u_macro``        1.25%, ``hold9738`` (207.98, 124.20)
                       (197.08, 104.78)
VDD, sign-off setting  2.97%, ``sram_clock_buffer_3`` (117.56,     1.13%, ``sram_clock_buffer_0`` (259.90,
                       144.45)                                     143.91)
VSS, sign-off setting  2.44%, ``u_feed.u_overlap2.u_macro``        1.05%, ``sram_clock_buffer_0`` (259.90,
                       (197.08, 104.78)                            144.18)
sign-off, final        2.99% VDD, 2.44% VSS                        not run
====================== =========================================== ===========================================

Locations are in um. The like-for-like figures on the eco_03 routed database
agree with those of its final database (3.02% and 2.55% in the finishing
stage, 2.99% and 2.44% in sign-off) to 0.03 points.

The worst nodes of the new grid sit at the ends of rows in the SRAM channels,
next to the macros' halos. One M5 strap of each net serves the 7.7 um of rows
in such a channel, and the rows end in rail stubs of up to 5.3 um fed from one
side. Along the row at y = 114.21 in the channel between the overlap stores
(finishing stage, VDD) the drop is 5.1 mV at the M5 strap and 8.9 mV at the
row end. The design target of 2.4% is met on both rails with at least 1.1
points to spare, so the grid stays as built in pdn_02.

Not checked: the pdn_02 database is before the ECO stage and fill, and its
power is mapped by name from eco_03's workload, so 93 of its instances have no
power and a cell that shares its name with a different eco_03 cell takes that
cell's power. No workload ran on pdn_02's own netlist. Current density was not
judged, and neither DRC nor the sign-off command was run on the routed pdn_02
grid.
