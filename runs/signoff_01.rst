Runs eco_02 and eco_03: the first whole sign-off runs
=====================================================

Both runs took the new ECO stage to a final database, GDS and views, and
then ran the whole sign-off command. eco_02 started from route_04 (the cts_04
tree, stage scripts run by hand) and eco_03 from route_05 (the cts_06 tree,
built by ``make`` from commit 41c1502 with RTL daffed1 and the bench of
e00c386). eco_03 is the design of record, and its figures are those of
``runs/signoff.csv`` (written by the command's ``--record``).

In the ECO stage the slow pass sized up the drivers of nets over the slew
limit on the extracted wires (three SDFHx1 flops to SDFHx2 in eco_03) and
changed 8 cells in all. The fast pass read -13.1 ps of hold at FF, inserted
59 hold buffers and routed the whole design again to zero violations in
38 minutes. Its own extraction then read +0.41 ps of hold at FF.

.. code-block:: text

   FAIL  slack        36 of 37 items passed        (eco_03; the failing item is a stale pending row)
        setup/func/SS: 0.045195 ns (at least 0), u_feed.u_tile_queue.write_ptr[1]$_SDFFE_PP0P_/QN to u_feed.next_new_tile$_SDFFE_PP1P_/D
        hold/func/FF:  0.00041 ns (at least 0), beat_data[109]$_DFFE_PP_/QN to u_linebank.queue_data[1][375]$_DFFE_PP_/SI
   OPEN  electrical   11 of 13 items passed
        fail slew/func/FF: 6 pins over; worst _64122_/A2 0.3263 ns (at most 0.32)
   OPEN  drc          3 of 5 items passed
        fail rule/M6.W.2: 281 of 'Max. vertical width of M6 : 640nm'
        fail rule/V7.M7.EN.1: 46 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   ir    drop/VDD: 2.9904 % (at most 3), 20.9 mV at sram_clock_buffer_3 (117.558, 144.45)

The worst functional setup path at SS crosses from qtr_clk to core_clk in the
feed unit's tile queue, with 45 ps to spare:

.. code-block:: text

    0.3090 ^ u_feed.u_tile_queue.write_ptr[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    0.4331 ^ u_feed.u_tile_queue.write_ptr[1]$_SDFFE_PP0P_/QN
    0.6927 v place3608/Y (BUFx3_ASAP7_75t_L)
    0.9752 v _92239_/Y (OA21x2_ASAP7_75t_R)
    1.1245 ^ u_feed.next_new_tile$_SDFFE_PP1P_/D

The DRC markers are 54 nm by 1.54 um edges at the crossings of the M8 mesh
with the M5 straps, where pdngen's via stack from M5 to M8 leaves landing pads
on M6 and M7 as tall as the 1.6 um mesh strap. The fix is M7 straps joined to
M6 and M8 with the cut pitches the kit's deck needs, which changes the power
grid stage and so reruns the whole flow; it was not made in this round. The
slew miss is one BUFx10 net with 51 loads spread over 24 by 32 um, whose slew is
set by the wire. The ECO stage's ``repair_design`` on placement estimates did
not see it, and an SLVT swap of the driver (tried on a copy) gained 2 ps.

=========================== =============== ===============
figure                      eco_02          eco_03
=========================== =============== ===============
clock tree                  cts_04          cts_06
setup, func, SS             met             +45.2 ps
hold, FF                    -12.4 ps (15)   +0.4 ps
slew over the limit         18 SS, 6 FF     6 pins FF
clock slew at TT            79.2 ps (1 pin) 54.2 ps
core_clk insertion, SS      not read        309.0 ps
DRC markers judged          not read        327 in 2 rules
IR drop, VDD                not read        2.99%
=========================== =============== ===============

In eco_02 the hold misses were input paths from ``rd_axi_rdata`` against the
forwarded ``half_clk_out``, and the clock-slew miss was the reset
synchronizer's first stage, which sits by the ``rst_n`` pin 86 um from its
branch buffer. Neither appears in eco_03. The hold slack of eco_03 is met by
0.4 ps only, and the IR drop by 0.01 points, so both are fragile against any
later change. Gate simulation of the final netlist passes all 12 runs from
three random starts and from all ones; equivalence, crossings, LVS and the
grid checks pass.

With the pending list brought up to date, ``make signoff`` on the eco_03
database (no stage rebuilt) ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 278 s
   OPEN  electrical   11 of 13 items passed, 277 s
   OPEN  drc          3 of 5 items passed, 862 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sts (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
