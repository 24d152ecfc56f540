Run release_06: release 1.3, a metal-only change on release 1.2's base
======================================================================

The flow of commit 810cd78, unchanged since release 1.2, ran in a fresh clone
with an empty build folder on 8 threads (``make build/sts/final.gds
build/sts/views/sts.lef``, 22:21 to 00:58). Its final database and DEF are
byte for byte those of run release_05, and its views equal the committed
ones. The clone then took the release 1.3 commits up to c1aef2a and ran
``make -j 2 signoff``, which built nothing of release 1.2 again and ran:

- release 1.2's sign-off (``signoff/sts.toml``): SIGNOFF PASS, 31 checks, and
  its own checks, all passing;
- the base check against release_05's fingerprint, then the metal stages of
  release 1.3, its sign-off (``signoff/sts_eco.toml``) and its own checks.

.. code-block:: text

   BASE CHECK PASS: 173376 cells and 20 base layers of build/sts/final.odb and build/sts/final.gds match the base of run release_05
   spare cells used: 41; nets changed: 111
   eco metal check: 3 boxes, 13 markers on rerouted nets
   eco metal route: repair 1 of 4 nets: _35550_ _36750_ clknet_leaf_5_qtr_clk_regs net9494
   eco metal check: 3 boxes, 0 markers on rerouted nets
   eco metal route: 112 nets routed in 531.7 s, 0 violations after detailed routing
   metal and via masks that change: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   layers = ["V7", "M8", "V8", "M9"]
   SIGNOFF FAIL sts-eco (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The one failing item was the record check, since ``runs/signoff.csv`` had no
row for the new configuration. ``signoff run signoff/sts_eco.toml --record``
wrote it (SIGNOFF PASS, 31 checks, record commit c06c028), and at that commit
``make -j 2 signoff`` built nothing again and gave SIGNOFF PASS for both
configurations, with every own check passing; ``signoff run
signoff/sts_eco.toml --release`` ran beside it.

.. code-block:: text

   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS sts-eco: 32 passed; not applicable: antenna, levels

The stages took 19 s (patch), 532 s (route, three rounds and two checks) and
12 s (finish), then 4 minutes for timing at every corner in both modes, GDS,
views and the mask comparison. The views of release 1.3 equal those written
from the same stages on release_05's own database (run eco_metal_01) and
committed in ``eco/views/``, and its abstract equals release 1.2's.

================================= ================= =================
figure (sign-off unless named)    release 1.2       release 1.3
================================= ================= =================
setup, func, SS / TT / FF         +95.7 / +235.3 /  +95.7 / +235.3 /
                                  +313.1 ps         +313.0 ps
hold, func, SS / TT / FF          +45.5 / +31.2 /   +45.5 / +31.2 /
                                  +15.3 ps          +15.3 ps
setup, shift, SS                  +611.2 ps         +474.6 ps
worst signal slew, SS             272.6 ps          299.4 ps
clock slew at register pins, TT   58.7 ps           53.2 ps
core_clk skew, insertion (own)    52.0, 326.6 ps    52.0, 326.6 ps
qtr_clk skew, insertion (own)     48.8, 344.2 ps    48.9, 344.4 ps
port registers (own, SS)          13.8 ps           13.8 ps
power at the workload             45.45 mW          45.44 mW
cells added, removed, moved,      none              0, 0, 0, 0
resized
nets rerouted                     none              112
spare cells used                  0 of 480          41 of 480
================================= ================= =================

The own clock report of release 1.3 counts 4,476 ``qtr_clk`` sinks against
4,472, the four ``OVERFLOW`` flags, and 5,255 ``core_clk`` sinks against
5,259, since the flag flops left their spare ``core_clk`` leaves. It used its
own extraction of the routed database, as the sign-off parasitics of
``sts-eco`` sit in another folder than the report looks in.

The worst shift setup path is now the register access of head 2's count bit
0 through the change's cells, a ``set_max_delay`` path from ``ring_clk``:

.. code-block:: text

   Startpoint: access_address[5]$_DFF_P_
   Endpoint: u_regs.line_errors[32]$_SDFFE_PP0P_
                                           0.4746   slack (MET)

The worst signal slew at SS, 299.4 ps of 320, is at ``spare_8_11/B``, the
clear input of head 2's flag, whose !keep inverter (INVx1) drives it 35 um
from the counts.

Bench time
----------

The patched bench keeps twelve runs, with the saturation cases in lines, regs
and reset_core. Sign-off's RTL simulation time for the twelve runs rose from
6.4 s (release_05's record) to 9.2 s (release_06's record), against 40 s;
the changed runs take about 0.8 s each on RTL and 8 to 9 s on the
synthesized netlist. The gate simulation check took 1,682 s and the mutants
check 1,813 s in release_06's record run, against 672 s and 751 s in
release_05's, on a machine shared with release 1.2's sign-off and the
release run.

Worst paths
-----------

From the tables of the record run (``signoff run signoff/sts_eco.toml --record``), made by
``python3 scripts/worst_paths.py`` on its output folder. A group's rows are its five worst endpoints,
one path each, and each stage table gives the worst path of its check and mode.

Setup at SS, func mode, the 5 worst endpoints of each path group:

============ ================================================== =================================================== ==========
group        start point                                        end point                                           slack (ps)
============ ================================================== =================================================== ==========
path delay   ``access_address[5]$_DFF_P_``                      ``u_regs.line_errors[32]$_SDFFE_PP0P_/D``               +474.6
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[1]$_DFF_P_/D``                       +599.5
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[20]$_DFF_P_/D``                      +609.7
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[16]$_DFF_P_/D``                      +616.7
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[7]$_DFF_P_/D``                       +627.6
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[94]$_DFF_P_/D``                          +95.7
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[31]$_DFF_P_/D``                          +96.1
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[85]$_DFF_P_/D``                          +96.9
core_clk     ``isp_feed_ready``                                 ``u_feed.credit[2]$_SDFF_PP0_/D``                        +99.7
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[91]$_DFF_P_/D``                         +100.0
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[1][0]$_DFFE_PP_/D``     +138.3
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[1][1]$_DFFE_PP_/D``     +140.2
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[2][1]$_DFFE_PP_/D``     +154.3
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[2][0]$_DFFE_PP_/D``     +155.3
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[0][0]$_DFFE_PP_/D``     +155.4
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_``           ``wr_axi_awaddr[8]``                                    +610.1
half_clk_out ``wr_axi_wdata[107]$_DFF_P_``                      ``wr_axi_wdata[107]``                                   +612.9
half_clk_out ``wr_axi_awaddr[17]$_DFF_P_``                      ``wr_axi_awaddr[17]``                                   +615.2
half_clk_out ``wr_axi_awaddr[12]$_DFF_P_``                      ``wr_axi_awaddr[12]``                                   +619.3
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_``           ``wr_axi_awaddr[5]``                                    +619.5
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41/ENA``                                   +297.1
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41_clone_1/ENA``                           +298.1
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41_clone_2/ENA``                           +298.6
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41_clone_3/ENA``                           +300.5
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_42/ENA``                                   +313.3
qtr_clk_out  ``desc_out_data[30]$_DFF_P_``                      ``desc_out_data[30]``                                  +1540.4
qtr_clk_out  ``desc_out_data[31]$_DFF_P_``                      ``desc_out_data[31]``                                  +1540.8
qtr_clk_out  ``desc_in_ready$_SDFF_PP0_``                       ``desc_in_ready``                                      +1543.3
qtr_clk_out  ``desc_out_data[14]$_DFF_P_``                      ``desc_out_data[14]``                                  +1549.1
qtr_clk_out  ``desc_out_data[25]$_DFF_P_``                      ``desc_out_data[25]``                                  +1549.5
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[18]$_DFF_P_/D``                    +3872.8
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[23]$_DFF_P_/D``                    +3874.6
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[30]$_DFF_P_/D``                    +3876.4
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[20]$_DFF_P_/D``                    +3877.4
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[7]$_DFF_P_/D``                     +3878.7
============ ================================================== =================================================== ==========

Stages of the worst setup path at SS in the func mode (core_clk, +95.7 ps):

=================================================================== =================== ==== ========== =========
point                                                               cell                edge delay (ps) time (ps)
=================================================================== =================== ==== ========== =========
clock core_clk (rise edge)                                                                          0.0       0.0
clock source latency                                                                                0.0       0.0
``u_stitch.word_data[117]$_DFF_P_/CLK`` (clock network of 11 cells) SDFHx1_ASAP7_75t_R  rise      303.5     303.5
input external delay                                                                    rise      400.0     703.5
``isp_feed_ready``                                                  in                  rise        6.3     709.8
``hold12794/Y``                                                     BUFx3_ASAP7_75t_SL  rise       19.7     729.5
``_43193_/Y``                                                       BUFx3_ASAP7_75t_L   rise       37.6     767.0
``place9393/Y``                                                     BUFx4f_ASAP7_75t_SL rise       47.1     814.1
``_45233_/Y``                                                       NOR2x1_ASAP7_75t_SL fall       18.8     832.9
``place7930/Y``                                                     BUFx3_ASAP7_75t_SL  fall       35.8     868.7
``_45235_/Y``                                                       OR2x4_ASAP7_75t_SL  fall       50.0     918.7
``_73031_/Y``                                                       OA33x2_ASAP7_75t_R  fall       77.8     996.5
``hold12463/Y``                                                     HB3xp67_ASAP7_75t_R fall       89.0    1085.5
``_73032_/Y``                                                       OAI21x1_ASAP7_75t_R rise       17.1    1102.6
``isp_feed_data[94]$_DFF_P_/D``                                     SDFHx1_ASAP7_75t_R  rise        0.0    1102.7
data arrival time                                                                                          1102.7
clock core_clk (rise edge)                                                                       1000.0    1000.0
clock source latency                                                                                0.0    1000.0
``isp_feed_data[94]$_DFF_P_/CLK`` (clock network of 11 cells)       SDFHx1_ASAP7_75t_R  rise      269.4    1269.4
clock uncertainty                                                                                 -30.0    1239.4
clock reconvergence pessimism                                                                       0.0    1239.4
library setup time                                                                                -41.0    1198.3
data required time                                                                                         1198.3
slack                                                                                                       +95.7
=================================================================== =================== ==== ========== =========

Setup at SS, shift mode, the 5 worst endpoints of each path group:

============ ======================================== ========================================= ==========
group        start point                              end point                                 slack (ps)
============ ======================================== ========================================= ==========
path delay   ``access_address[5]$_DFF_P_``            ``u_regs.line_errors[32]$_SDFFE_PP0P_/D``     +474.6
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[1]$_DFF_P_/D``             +599.5
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[20]$_DFF_P_/D``            +609.7
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[16]$_DFF_P_/D``            +616.7
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[7]$_DFF_P_/D``             +627.6
core_clk     ``isp_feed_ready``                       ``isp_feed_data[94]$_DFF_P_/D``              +6225.7
core_clk     ``isp_feed_ready``                       ``isp_feed_data[31]$_DFF_P_/D``              +6226.1
core_clk     ``isp_feed_ready``                       ``isp_feed_data[85]$_DFF_P_/D``              +6226.9
core_clk     ``isp_feed_ready``                       ``u_feed.credit[2]$_SDFF_PP0_/D``            +6229.7
core_clk     ``isp_feed_ready``                       ``isp_feed_data[91]$_DFF_P_/D``              +6230.0
half_clk     ``rd_axi_rvalid``                        ``u_fetch.tile_error$_SDFFE_PP0P_/D``        +5859.1
half_clk     ``rd_axi_rvalid``                        ``u_fetch.done_push$_SDFF_PP0_/D``           +5935.7
half_clk     ``rd_axi_rvalid``                        ``u_fetch.receive_row[6]$_SDFFE_PP0P_/D``    +5942.1
half_clk     ``wr_axi_wready``                        ``wr_axi_wdata[223]$_DFF_P_/D``              +5942.4
half_clk     ``wr_axi_wready``                        ``wr_axi_wdata[218]$_DFF_P_/D``              +5949.2
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_`` ``wr_axi_awaddr[8]``                         +6270.1
half_clk_out ``wr_axi_wdata[107]$_DFF_P_``            ``wr_axi_wdata[107]``                        +6272.9
half_clk_out ``wr_axi_awaddr[17]$_DFF_P_``            ``wr_axi_awaddr[17]``                        +6275.2
half_clk_out ``wr_axi_awaddr[12]$_DFF_P_``            ``wr_axi_awaddr[12]``                        +6279.3
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_`` ``wr_axi_awaddr[5]``                         +6279.5
qtr_clk      ``desc_out_ready``                       ``desc_out_data[12]$_DFF_P_/D``              +6050.1
qtr_clk      ``desc_out_ready``                       ``desc_out_data[14]$_DFF_P_/D``              +6053.2
qtr_clk      ``desc_out_ready``                       ``desc_out_data[8]$_DFF_P_/D``               +6055.1
qtr_clk      ``desc_out_ready``                       ``desc_out_data[9]$_DFF_P_/D``               +6055.1
qtr_clk      ``desc_out_ready``                       ``desc_out_data[11]$_DFF_P_/D``              +6057.9
qtr_clk_out  ``desc_out_data[30]$_DFF_P_``            ``desc_out_data[30]``                        +6360.4
qtr_clk_out  ``desc_out_data[31]$_DFF_P_``            ``desc_out_data[31]``                        +6360.8
qtr_clk_out  ``desc_in_ready$_SDFF_PP0_``             ``desc_in_ready``                            +6363.3
qtr_clk_out  ``desc_out_data[14]$_DFF_P_``            ``desc_out_data[14]``                        +6369.1
qtr_clk_out  ``desc_out_data[25]$_DFF_P_``            ``desc_out_data[25]``                        +6369.5
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[18]$_DFF_P_/D``          +3872.8
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[23]$_DFF_P_/D``          +3874.6
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[30]$_DFF_P_/D``          +3876.4
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[20]$_DFF_P_/D``          +3877.4
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[7]$_DFF_P_/D``           +3878.7
============ ======================================== ========================================= ==========

Stages of the worst setup path at SS in the shift mode (path delay, +474.6 ps):

========================================= =================== ==== ========== =========
point                                     cell                edge delay (ps) time (ps)
========================================= =================== ==== ========== =========
``access_address[5]$_DFF_P_/CLK``         SDFHx1_ASAP7_75t_R  rise        0.0       0.0
``access_address[5]$_DFF_P_/QN``          SDFHx1_ASAP7_75t_R  fall       87.7      87.7
``place9361/Y``                           BUFx2_ASAP7_75t_L   fall       53.4     141.0
``place9360/Y``                           BUFx5_ASAP7_75t_L   fall       63.6     204.6
``place9359/Y``                           BUFx2_ASAP7_75t_L   fall       90.8     295.4
``_64359_/Y``                             NAND2x1_ASAP7_75t_R rise       70.2     365.6
``place7784/Y``                           BUFx2_ASAP7_75t_L   rise       61.2     426.8
``_64455_/Y``                             XNOR2x2_ASAP7_75t_R fall       78.0     504.8
``_64456_/Y``                             NAND2x1_ASAP7_75t_R rise       19.6     524.4
``place6939/Y``                           BUFx2_ASAP7_75t_L   rise       63.4     587.8
``spare_4_9/Y``                           NOR2x1_ASAP7_75t_R  fall       53.4     641.2
``spare_4_7/Y``                           NAND2x1_ASAP7_75t_R rise       93.1     734.3
``_68025_/Y``                             OA21x2_ASAP7_75t_R  rise       92.1     826.4
``place5762/Y``                           BUFx5_ASAP7_75t_L   rise       45.0     871.5
``_68060_/Y``                             INVx1_ASAP7_75t_R   fall      209.6    1081.0
``spare_0_3/Y``                           INVx1_ASAP7_75t_R   rise      170.7    1251.7
``spare_8_9/Y``                           NOR2x1_ASAP7_75t_R  fall      131.3    1383.1
``spare_1_15/Y``                          AO22x1_ASAP7_75t_R  fall      103.1    1486.2
``u_regs.line_errors[32]$_SDFFE_PP0P_/D`` SDFHx1_ASAP7_75t_R  fall        3.5    1489.7
data arrival time                                                                1489.7
max_delay                                                              2000.0    2000.0
library setup time                                                      -35.7    1964.3
data required time                                                               1964.3
slack                                                                            +474.6
========================================= =================== ==== ========== =========

Hold at FF, func mode, the 5 worst endpoints of each path group:

============ ================================================== ==================================================== ==========
group        start point                                        end point                                            slack (ps)
============ ================================================== ==================================================== ==========
core_clk     ``u_stitch.hold_data[44]$_DFF_P_``                 ``u_stitch.u_stage0.u_macro/wd_in[44]``                   +15.3
core_clk     ``u_feed.hold_data[0][54]$_DFF_P_``                ``u_feed.u_overlap2.u_macro/wd_in[54]``                   +17.0
core_clk     ``u_linebank.bank_word[2][100]$_DFF_P_``           ``u_linebank.bank_word[2][98]$_DFF_P_/SI``                +17.1
core_clk     ``u_stitch.row_address[22]$_DFF_P_``               ``u_stitch.stepped_address[22]$_DFF_P_/D``                +17.2
core_clk     ``u_feed.token_kind[0][18]$_DFF_P_``               ``u_feed.token_hold[0][6]$_SDFF_PP0_/SI``                 +17.3
half_clk     ``beat_data[34]$_DFF_P_``                          ``beat_data[18]$_DFF_P_/SI``                              +17.6
half_clk     ``rd_axi_rdata[119]``                              ``beat_data[119]$_DFF_P_/D``                              +18.2
half_clk     ``u_stitch.skid_data[0][223]$_DFF_P_``             ``u_stitch.skid_data[1][222]$_DFF_P_/SI``                 +18.4
half_clk     ``u_stitch.skid_data[0][134]$_DFF_P_``             ``u_stitch.skid_data[1][134]$_DFF_P_/SI``                 +18.5
half_clk     ``u_stitch.skid_data[0][47]$_DFF_P_``              ``u_stitch.skid_data[0][49]$_DFF_P_/SI``                  +18.6
half_clk_out ``wr_axi_wdata[226]$_DFF_P_``                      ``wr_axi_wdata[226]``                                     +53.1
half_clk_out ``wr_axi_wdata[222]$_DFF_P_``                      ``wr_axi_wdata[222]``                                     +54.8
half_clk_out ``wr_axi_wdata[69]$_DFF_P_``                       ``wr_axi_wdata[69]``                                      +54.9
half_clk_out ``wr_axi_wdata[241]$_DFF_P_``                      ``wr_axi_wdata[241]``                                     +55.6
half_clk_out ``wr_axi_wdata[73]$_DFF_P_``                       ``wr_axi_wdata[73]``                                      +55.8
qtr_clk      ``u_stitch.u_tile_queue.entries[3][38]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[2][115]$_DFF_P_/SI``      +17.3
qtr_clk      ``u_stitch.u_tile_queue.entries[1][32]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[3][36]$_DFF_P_/SI``       +17.5
qtr_clk      ``u_sched.entry_deadline[0][184]$_DFF_P_``         ``u_sched.entry_deadline[0][152]$_DFF_P_/SI``             +17.8
qtr_clk      ``u_sched.entry_deadline[0][120]$_DFF_P_``         ``u_sched.entry_deadline[0][146]$_DFF_P_/SI``             +17.9
qtr_clk      ``tile_desc[64]$_DFF_P_``                          ``u_fetch.u_tile_queue.entries[0][18]$_DFF_P_/D``         +17.9
qtr_clk_out  ``desc_out_data[60]$_DFF_P_``                      ``desc_out_data[60]``                                     +87.7
qtr_clk_out  ``desc_out_data[62]$_DFF_P_``                      ``desc_out_data[62]``                                     +88.3
qtr_clk_out  ``desc_out_data[9]$_DFF_P_``                       ``desc_out_data[9]``                                      +88.4
qtr_clk_out  ``desc_out_data[46]$_DFF_P_``                      ``desc_out_data[46]``                                     +88.7
qtr_clk_out  ``desc_out_data[3]$_DFF_P_``                       ``desc_out_data[3]``                                      +89.5
ring_clk     ``ring_in_flit[47]``                               ``ring_out_flit[47]$_DFF_P_/D``                           +18.7
ring_clk     ``ring_in_flit[44]``                               ``ring_out_flit[44]$_DFF_P_/D``                           +18.8
ring_clk     ``u_ring_node.u_handshake_sync.stage1[1]$_DFF_P_`` ``u_ring_node.ack_seen$_DFF_P_/D``                        +18.9
ring_clk     ``ring_in_valid``                                  ``ring_out_flit[52]$_SDFF_PN1_/D``                        +19.1
ring_clk     ``ring_out_flit[7]$_DFF_P_``                       ``ring_out_flit[37]$_DFF_P_/SI``                          +20.2
============ ================================================== ==================================================== ==========

Stages of the worst hold path at FF in the func mode (core_clk, +15.3 ps):

================================================================= ================== ==== ========== =========
point                                                             cell               edge delay (ps) time (ps)
================================================================= ================== ==== ========== =========
clock core_clk (rise edge)                                                                       0.0       0.0
clock source latency                                                                             0.0       0.0
``u_stitch.hold_data[44]$_DFF_P_/CLK`` (clock network of 8 cells) SDFHx1_ASAP7_75t_R rise      173.9     173.9
``u_stitch.hold_data[44]$_DFF_P_/QN``                             SDFHx1_ASAP7_75t_R fall       62.5     236.4
``_55049_/Y``                                                     NOR2x1_ASAP7_75t_R rise       12.1     248.6
``_55050_/Y``                                                     AO21x1_ASAP7_75t_R rise       24.8     273.4
``u_stitch.u_stage0.u_macro/wd_in[44]``                           fakeram_256x128    rise        1.3     274.7
data arrival time                                                                                        274.7
clock core_clk (rise edge)                                                                       0.0       0.0
clock source latency                                                                             0.0       0.0
``u_stitch.u_stage0.u_macro/clk`` (clock network of 9 cells)      fakeram_256x128    rise      208.8     208.8
clock uncertainty                                                                               10.0     218.8
clock reconvergence pessimism                                                                   -9.5     209.4
library hold time                                                                               50.0     259.4
data required time                                                                                       259.4
slack                                                                                                    +15.3
================================================================= ================== ==== ========== =========

Hold at FF, shift mode, the 5 worst endpoints of each path group:

============ ================================================== ==================================================== ==========
group        start point                                        end point                                            slack (ps)
============ ================================================== ==================================================== ==========
core_clk     ``u_stitch.hold_data[44]$_DFF_P_``                 ``u_stitch.u_stage0.u_macro/wd_in[44]``                   +15.3
core_clk     ``u_feed.hold_data[0][54]$_DFF_P_``                ``u_feed.u_overlap2.u_macro/wd_in[54]``                   +17.0
core_clk     ``u_linebank.bank_word[2][100]$_DFF_P_``           ``u_linebank.bank_word[2][98]$_DFF_P_/SI``                +17.1
core_clk     ``u_stitch.row_address[22]$_DFF_P_``               ``u_stitch.stepped_address[22]$_DFF_P_/D``                +17.2
core_clk     ``u_feed.token_kind[0][18]$_DFF_P_``               ``u_feed.token_hold[0][6]$_SDFF_PP0_/SI``                 +17.3
half_clk     ``beat_data[34]$_DFF_P_``                          ``beat_data[18]$_DFF_P_/SI``                              +17.6
half_clk     ``rd_axi_rdata[119]``                              ``beat_data[119]$_DFF_P_/D``                              +18.2
half_clk     ``u_stitch.skid_data[0][223]$_DFF_P_``             ``u_stitch.skid_data[1][222]$_DFF_P_/SI``                 +18.4
half_clk     ``u_stitch.skid_data[0][134]$_DFF_P_``             ``u_stitch.skid_data[1][134]$_DFF_P_/SI``                 +18.5
half_clk     ``u_stitch.skid_data[0][47]$_DFF_P_``              ``u_stitch.skid_data[0][49]$_DFF_P_/SI``                  +18.6
half_clk_out ``wr_axi_wdata[226]$_DFF_P_``                      ``wr_axi_wdata[226]``                                     +53.1
half_clk_out ``wr_axi_wdata[222]$_DFF_P_``                      ``wr_axi_wdata[222]``                                     +54.8
half_clk_out ``wr_axi_wdata[69]$_DFF_P_``                       ``wr_axi_wdata[69]``                                      +54.9
half_clk_out ``wr_axi_wdata[241]$_DFF_P_``                      ``wr_axi_wdata[241]``                                     +55.6
half_clk_out ``wr_axi_wdata[73]$_DFF_P_``                       ``wr_axi_wdata[73]``                                      +55.8
qtr_clk      ``u_stitch.u_tile_queue.entries[3][38]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[2][115]$_DFF_P_/SI``      +17.3
qtr_clk      ``u_stitch.u_tile_queue.entries[1][32]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[3][36]$_DFF_P_/SI``       +17.5
qtr_clk      ``u_sched.entry_deadline[0][184]$_DFF_P_``         ``u_sched.entry_deadline[0][152]$_DFF_P_/SI``             +17.8
qtr_clk      ``u_sched.entry_deadline[0][120]$_DFF_P_``         ``u_sched.entry_deadline[0][146]$_DFF_P_/SI``             +17.9
qtr_clk      ``tile_desc[64]$_DFF_P_``                          ``u_fetch.u_tile_queue.entries[0][18]$_DFF_P_/D``         +17.9
qtr_clk_out  ``desc_out_data[60]$_DFF_P_``                      ``desc_out_data[60]``                                     +87.7
qtr_clk_out  ``desc_out_data[62]$_DFF_P_``                      ``desc_out_data[62]``                                     +88.3
qtr_clk_out  ``desc_out_data[9]$_DFF_P_``                       ``desc_out_data[9]``                                      +88.4
qtr_clk_out  ``desc_out_data[46]$_DFF_P_``                      ``desc_out_data[46]``                                     +88.7
qtr_clk_out  ``desc_out_data[3]$_DFF_P_``                       ``desc_out_data[3]``                                      +89.5
ring_clk     ``ring_in_flit[47]``                               ``ring_out_flit[47]$_DFF_P_/D``                           +18.7
ring_clk     ``ring_in_flit[44]``                               ``ring_out_flit[44]$_DFF_P_/D``                           +18.8
ring_clk     ``u_ring_node.u_handshake_sync.stage1[1]$_DFF_P_`` ``u_ring_node.ack_seen$_DFF_P_/D``                        +18.9
ring_clk     ``ring_in_valid``                                  ``ring_out_flit[52]$_SDFF_PN1_/D``                        +19.1
ring_clk     ``ring_out_flit[7]$_DFF_P_``                       ``ring_out_flit[37]$_DFF_P_/SI``                          +20.2
============ ================================================== ==================================================== ==========

Stages of the worst hold path at FF in the shift mode (core_clk, +15.3 ps):

================================================================= ================== ==== ========== =========
point                                                             cell               edge delay (ps) time (ps)
================================================================= ================== ==== ========== =========
clock core_clk (rise edge)                                                                       0.0       0.0
clock source latency                                                                             0.0       0.0
``u_stitch.hold_data[44]$_DFF_P_/CLK`` (clock network of 8 cells) SDFHx1_ASAP7_75t_R rise      173.9     173.9
``u_stitch.hold_data[44]$_DFF_P_/QN``                             SDFHx1_ASAP7_75t_R fall       62.5     236.4
``_55049_/Y``                                                     NOR2x1_ASAP7_75t_R rise       12.1     248.6
``_55050_/Y``                                                     AO21x1_ASAP7_75t_R rise       24.8     273.4
``u_stitch.u_stage0.u_macro/wd_in[44]``                           fakeram_256x128    rise        1.3     274.7
data arrival time                                                                                        274.7
clock core_clk (rise edge)                                                                       0.0       0.0
clock source latency                                                                             0.0       0.0
``u_stitch.u_stage0.u_macro/clk`` (clock network of 9 cells)      fakeram_256x128    rise      208.8     208.8
clock uncertainty                                                                               10.0     218.8
clock reconvergence pessimism                                                                   -9.5     209.4
library hold time                                                                               50.0     259.4
data required time                                                                                       259.4
slack                                                                                                    +15.3
================================================================= ================== ==== ========== =========

Not run
-------

The release 1.3 stages' own timing report reads shift-mode hold on
``half_clk`` and ``qtr_clk`` at -132 to -158 ps, on release 1.2's database
too (-157.4 ps at SS), where sign-off reads +45.5 ps at SS: the divider
gates held open by ``scan_mode`` pass no edge in that plain session. The
report is not a check, and sign-off's slack check passed in both modes.
