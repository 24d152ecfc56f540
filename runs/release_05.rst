Run release_05: release 1.2 from an empty build folder, signed off
==================================================================

The flow of commit 4435a2e ran in a fresh clone with an empty build folder,
in one make invocation of the GDS and view targets (``make
build/sts/final.gds build/sts/views/sts.lef``, 8 threads), from 18:09 to
20:31, 141 minutes. That commit mends the electrical item of release_04 and
the review findings on the tree and ECO stages:

- the repair after the tree keeps the 20% slew and capacitance margins of
  placement (``repair_after_tree`` in ``flow/settings.tcl``), so the enable
  nets that the gate clones stretch are repaired before routing;
- the ECO stage counts a pin within 10% of the 320 ps slew limit as failing;
- the tree stage names the clone gates' clock nets and the SRAM tap nets
  apart from their cells (suffix ``_clock``), the ECO stage's rename loop is
  gone and it stops with FLW-0040 on a database whose nets share an
  instance's name (seen to fail on release_04's routed database: 221 nets);
- ``move_tap`` keeps each tap's repeater and gate, and the ECO route's unused
  fallback lookup is gone.

The views were then committed (5a11df0), the pending row of the electrical
item removed (ddbee46) and ``signoff run --record`` run; its record is commit
192f481. At that commit, ``make signoff`` with the same build folder built
nothing again and ran the whole sign-off command and the own checks, and
``signoff run --release`` ran beside it with its own output folder.

=============================== ============ ============
stage                           release_04   release_05
=============================== ============ ============
synthesized cells               44,975       44,975
register gates, clones          271, 201     271, 201
hold cells after the tree       847          847
hold cells after global routes  1,062        1,066
setup on global routes          -17.1 ps     -17.5 ps
detailed routing                0 violations 0 violations
hold-repair cells, final        1,116        1,103
=============================== ============ ============

The tree stage's design repair with its margins found 53 slew violations
where release_04's had found 24, and inserted 132 buffers where it had
inserted 74 (a trial of the tree stage alone on release_04's placement put a
BUFx4f on the enable net of ``clock_gate_26`` and its clones). The ECO's slow
pass split two nets whose pins lay within 10% of the limit:

.. code-block:: text

   [INFO RSZ-0034] Found 53 slew violations.                 (tree stage, 20% margins)
   [INFO RSZ-0038] Inserted 132 buffers in 62 nets.
   worst slack max -7.25                                      (routed, extracted, SS)
   eco slow: net8564 split ahead of 4 loads
   eco slow: _09377_ split ahead of 1 loads
   [ERROR DRT-1231] Pin u_sched.entry_frame\[2\]\[21\]$_DFF_P_/SE does not have access point
   eco slow: no access point at u_sched.entry_frame\[2\]\[21\]$_DFF_P_/SE, net9619 routed again
   worst slack max 92.51                                      (slow pass, after repair and routing)
   eco fast: 37 cells added or resized, wires taken off 0 nets, 73 nets to route
   [INFO DRT-0199]   Number of violations = 0.                (fast pass)

As in release_04, the slow pass's route stopped once on DRT-1231 at a
scan-enable pin that the pass had not touched, routed again without that
net's wires and ended with 17 violations (11 shorts, 6 end-of-line
keep-outs), which the fast pass's route cleared. The stage took 63 minutes,
58 of them in the two detailed routes, which sweep the whole die. The routed-tree
clock report passed at SS and FF before finishing.

Sign-off (``make signoff`` at 192f481, and the same figures in the record
run):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  goals        7 of 7 items passed
   figures: ... power_mw=45.447 setup_slack_ns=0.095653 hold_slack_ns=0.015316 ...
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels

``signoff run --release``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sts: 31 passed; not applicable: frozen, antenna, levels

================================ ============ ============
sign-off figure                  release_04   release_05
================================ ============ ============
power at the workload            45.5 mW      45.4 mW
setup, func, SS / TT / FF        +82.7 /      +95.7 /
                                 +233.7 /     +235.3 /
                                 +311.0 ps    +313.1 ps
hold, func, SS / TT / FF         +45.4 /      +45.5 /
                                 +31.0 /      +31.2 /
                                 +16.2 ps     +15.3 ps
setup, shift, SS                 +588.2 ps    +611.2 ps
worst slew, SS                   322.5 ps     272.6 ps
placed cells                     50,528       50,572
cell area                        8,115.3 um2  8,120.1 um2
clock slew at register pins, TT  51.8 ps      58.7 ps
static IR drop, VDD / VSS        0.83/0.64%   0.83/0.64%
================================ ============ ============

The own checks of ``make signoff`` passed on the final database: scan shift
through 8 chains (11,181 flops, 60 spare flops outside), four-state reset on
both netlists, the clock report on sign-off's parasitics at SS and FF in
both modes (core_clk skew 52.0 ps, insertion 326.6 ps at SS), SLVT 3.3%, the
floorplan check (starting utilization 52.9%), 288 random-start runs from 24
seeds, 1,103 hold-repair cells against at most 1,500, and the spare set
(540 cells in 30 clusters, farthest register 24.5 um).

The clock slew at TT rose from 51.8 to 58.7 ps of the 60 ps limit, at
``u_stitch.hold_address[6]``, one of 17 registers of ``clock_gate_62_clone_4``.
The gate sits at the east end of its group (x 277.7 um, registers from
252.5 to 279.4 um), 24 um from that register, in both runs. The net's routed
wire differs: ``report_wire_length -detailed_route`` gives 79.6 um (6.6 on
M2, 26.6 on M3, 1.6 on M4, 19.5 on M5, 22.0 on M6, 3.4 on M7) against 49.8 um
in release_04 (4.9, 19.9, 0.3, 0.1 and 24.6 on M2 to M6). Why the router
took that detour was not run down.

Worst paths
-----------

The tables below come from the path reports of the record run (``signoff
run --record`` at 192f481, output in ``build/signoff_record``). The timing
check writes them with ``report_checks -group_path_count 5`` on the final
database and its extracted parasitics, ``timing/MODE/SS/setup.rpt`` and
``timing/MODE/FF/hold.rpt`` for each mode. The ``make signoff`` and
``--release`` runs wrote the same files byte for byte. The tables were
printed by ``python3 scripts/worst_paths.py build/signoff_record``, which
stops on a missing table, mode or corner, on a line that it cannot parse and
on a clock of the timing session (``sta.tsv``) without a path group, and
checks each table's worst slack against the session's. No timing was run
again for them.

A group is one of the timer's path groups. There is one for each capture
clock, and ``path delay`` holds the paths that a ``set_max_delay`` bounds
(the 2 ns bounds on the crossings between ring_clk and the core clocks and
on the reset inputs). Each group shows its five worst endpoints with one path
each, and slacks are given in ps from the reports' four decimals in ns. In
the stage tables, each clock network is folded into the row of its sink,
whose delay is the whole network's.

The worst setup path at SS runs from ``isp_feed_ready`` into the feed's data
registers. Its 400 ps input delay counts from the core_clk arrival at
``u_stitch.word_data[117]``, the register nearest the clock's mean arrival,
and it passes two cells of the hold repair (``hold12794`` and
``hold12463``, 19.7 and 89.0 ps). In the shift mode every clock group has
more than 3.8 ns of setup slack, so the worst path there is the same
``path delay`` path as in the functional mode. The hold tables of the two
modes are the same line for line. The worst hold path ends at an SRAM
write-data pin, and the paths into the SRAMs rest on the SRAM's typical-only
timing view, so their slacks are estimates.

Setup at SS, func mode, the 5 worst endpoints of each path group:

============ ================================================== =================================================== ==========
group        start point                                        end point                                           slack (ps)
============ ================================================== =================================================== ==========
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[20]$_DFF_P_/D``                      +611.2
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[7]$_DFF_P_/D``                       +631.3
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[6]$_DFF_P_/D``                       +642.7
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[14]$_DFF_P_/D``                      +643.3
path delay   ``access_address[5]$_DFF_P_``                      ``access_read_data[5]$_DFF_P_/D``                       +660.2
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[94]$_DFF_P_/D``                          +95.7
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[31]$_DFF_P_/D``                          +96.1
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[85]$_DFF_P_/D``                          +96.9
core_clk     ``isp_feed_ready``                                 ``u_feed.credit[2]$_SDFF_PP0_/D``                        +99.7
core_clk     ``isp_feed_ready``                                 ``isp_feed_data[91]$_DFF_P_/D``                         +100.0
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[1][0]$_DFFE_PP_/D``     +138.3
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[1][1]$_DFFE_PP_/D``     +140.2
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[2][1]$_DFFE_PP_/D``     +154.2
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[2][0]$_DFFE_PP_/D``     +155.2
half_clk     ``u_stitch.u_count_queue.entries[0][0]$_DFFE_PP_`` ``u_stitch.u_done_queue.entries[0][0]$_DFFE_PP_/D``     +155.4
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_``           ``wr_axi_awaddr[8]``                                    +610.0
half_clk_out ``wr_axi_wdata[107]$_DFF_P_``                      ``wr_axi_wdata[107]``                                   +612.8
half_clk_out ``wr_axi_awaddr[17]$_DFF_P_``                      ``wr_axi_awaddr[17]``                                   +615.2
half_clk_out ``wr_axi_awaddr[12]$_DFF_P_``                      ``wr_axi_awaddr[12]``                                   +619.2
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_``           ``wr_axi_awaddr[5]``                                    +619.5
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41/ENA``                                   +297.1
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41_clone_1/ENA``                           +298.1
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41_clone_2/ENA``                           +298.6
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_41_clone_3/ENA``                           +300.5
qtr_clk      ``u_stitch.u_tile_queue.read_ptr[0]$_SDFFE_PP0P_`` ``clock_gate_42/ENA``                                   +313.3
qtr_clk_out  ``desc_in_ready$_SDFF_PP0_``                       ``desc_in_ready``                                      +1543.7
qtr_clk_out  ``desc_out_data[30]$_DFF_P_``                      ``desc_out_data[30]``                                  +1545.0
qtr_clk_out  ``desc_out_data[31]$_DFF_P_``                      ``desc_out_data[31]``                                  +1545.7
qtr_clk_out  ``desc_out_data[35]$_DFF_P_``                      ``desc_out_data[35]``                                  +1551.9
qtr_clk_out  ``desc_out_data[14]$_DFF_P_``                      ``desc_out_data[14]``                                  +1554.2
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[18]$_DFF_P_/D``                    +3874.2
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[23]$_DFF_P_/D``                    +3875.0
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[30]$_DFF_P_/D``                    +3877.0
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[20]$_DFF_P_/D``                    +3877.8
ring_clk     ``ring_in_flit[49]``                               ``access_write_data[7]$_DFF_P_/D``                     +3879.2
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
``_43193_/Y``                                                       BUFx3_ASAP7_75t_L   rise       37.6     767.1
``place9393/Y``                                                     BUFx4f_ASAP7_75t_SL rise       47.1     814.1
``_45233_/Y``                                                       NOR2x1_ASAP7_75t_SL fall       18.8     832.9
``place7930/Y``                                                     BUFx3_ASAP7_75t_SL  fall       35.8     868.7
``_45235_/Y``                                                       OR2x4_ASAP7_75t_SL  fall       50.0     918.8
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
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[20]$_DFF_P_/D``            +611.2
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[7]$_DFF_P_/D``             +631.3
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[6]$_DFF_P_/D``             +642.7
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[14]$_DFF_P_/D``            +643.3
path delay   ``access_address[5]$_DFF_P_``            ``access_read_data[5]$_DFF_P_/D``             +660.2
core_clk     ``isp_feed_ready``                       ``isp_feed_data[94]$_DFF_P_/D``              +6225.7
core_clk     ``isp_feed_ready``                       ``isp_feed_data[31]$_DFF_P_/D``              +6226.1
core_clk     ``isp_feed_ready``                       ``isp_feed_data[85]$_DFF_P_/D``              +6226.9
core_clk     ``isp_feed_ready``                       ``u_feed.credit[2]$_SDFF_PP0_/D``            +6229.7
core_clk     ``isp_feed_ready``                       ``isp_feed_data[91]$_DFF_P_/D``              +6230.0
half_clk     ``rd_axi_rvalid``                        ``u_fetch.tile_error$_SDFFE_PP0P_/D``        +5859.2
half_clk     ``rd_axi_rvalid``                        ``u_fetch.done_push$_SDFF_PP0_/D``           +5935.8
half_clk     ``rd_axi_rvalid``                        ``u_fetch.receive_row[6]$_SDFFE_PP0P_/D``    +5942.2
half_clk     ``wr_axi_wready``                        ``wr_axi_wdata[223]$_DFF_P_/D``              +5942.4
half_clk     ``wr_axi_wready``                        ``wr_axi_wdata[218]$_DFF_P_/D``              +5949.7
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_`` ``wr_axi_awaddr[8]``                         +6270.0
half_clk_out ``wr_axi_wdata[107]$_DFF_P_``            ``wr_axi_wdata[107]``                        +6272.8
half_clk_out ``wr_axi_awaddr[17]$_DFF_P_``            ``wr_axi_awaddr[17]``                        +6275.2
half_clk_out ``wr_axi_awaddr[12]$_DFF_P_``            ``wr_axi_awaddr[12]``                        +6279.2
half_clk_out ``u_stitch.address_prefix$_SDFFE_PP0P_`` ``wr_axi_awaddr[5]``                         +6279.5
qtr_clk      ``desc_out_ready``                       ``desc_out_data[14]$_DFF_P_/D``              +6050.9
qtr_clk      ``desc_out_ready``                       ``desc_out_data[12]$_DFF_P_/D``              +6051.8
qtr_clk      ``desc_out_ready``                       ``desc_out_data[19]$_DFF_P_/D``              +6055.7
qtr_clk      ``desc_out_ready``                       ``desc_out_data[8]$_DFF_P_/D``               +6056.7
qtr_clk      ``desc_out_ready``                       ``desc_out_data[24]$_DFF_P_/D``              +6057.6
qtr_clk_out  ``desc_in_ready$_SDFF_PP0_``             ``desc_in_ready``                            +6363.7
qtr_clk_out  ``desc_out_data[30]$_DFF_P_``            ``desc_out_data[30]``                        +6365.0
qtr_clk_out  ``desc_out_data[31]$_DFF_P_``            ``desc_out_data[31]``                        +6365.7
qtr_clk_out  ``desc_out_data[35]$_DFF_P_``            ``desc_out_data[35]``                        +6371.9
qtr_clk_out  ``desc_out_data[14]$_DFF_P_``            ``desc_out_data[14]``                        +6374.2
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[18]$_DFF_P_/D``          +3874.2
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[23]$_DFF_P_/D``          +3875.0
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[30]$_DFF_P_/D``          +3877.0
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[20]$_DFF_P_/D``          +3877.8
ring_clk     ``ring_in_flit[49]``                     ``access_write_data[7]$_DFF_P_/D``           +3879.2
============ ======================================== ========================================= ==========

Stages of the worst setup path at SS in the shift mode (path delay, +611.2 ps):

================================== =================== ==== ========== =========
point                              cell                edge delay (ps) time (ps)
================================== =================== ==== ========== =========
``access_address[5]$_DFF_P_/CLK``  SDFHx1_ASAP7_75t_R  rise        0.0       0.0
``access_address[5]$_DFF_P_/QN``   SDFHx1_ASAP7_75t_R  rise       85.8      85.8
``place9361/Y``                    BUFx2_ASAP7_75t_L   rise       55.2     141.0
``place9360/Y``                    BUFx5_ASAP7_75t_L   rise       63.9     204.9
``_53076_/Y``                      INVx1_ASAP7_75t_R   fall      119.9     324.8
``_64371_/Y``                      NAND2x1_ASAP7_75t_R rise      143.3     468.1
``place7370/Y``                    BUFx2_ASAP7_75t_L   rise       91.5     559.5
``place7369/Y``                    BUFx2_ASAP7_75t_L   rise      100.7     660.2
``place7368/Y``                    BUFx2_ASAP7_75t_L   rise       81.7     741.9
``place7367/Y``                    BUFx2_ASAP7_75t_L   rise       86.1     828.0
``_64847_/Y``                      OA222x2_ASAP7_75t_R rise       85.5     913.5
``_64848_/Y``                      OA21x2_ASAP7_75t_R  rise       54.2     967.7
``_64849_/Y``                      OA222x2_ASAP7_75t_R rise       63.5    1031.2
``_64853_/Y``                      OA211x2_ASAP7_75t_R rise       41.4    1072.6
``_64863_/Y``                      AND4x1_ASAP7_75t_L  rise      104.9    1177.5
``_64865_/Y``                      OA21x2_ASAP7_75t_R  rise       76.9    1254.4
``place5689/Y``                    BUFx3_ASAP7_75t_L   rise       47.7    1302.1
``_64866_/Y``                      AOI21x1_ASAP7_75t_R fall       58.1    1360.1
``access_read_data[20]$_DFF_P_/D`` SDFHx1_ASAP7_75t_R  fall        0.3    1360.4
data arrival time                                                         1360.4
max_delay                                                       2000.0    2000.0
library setup time                                               -28.4    1971.6
data required time                                                        1971.6
slack                                                                     +611.2
================================== =================== ==== ========== =========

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
half_clk_out ``wr_axi_wdata[226]$_DFF_P_``                      ``wr_axi_wdata[226]``                                     +53.2
half_clk_out ``wr_axi_wdata[222]$_DFF_P_``                      ``wr_axi_wdata[222]``                                     +54.8
half_clk_out ``wr_axi_wdata[69]$_DFF_P_``                       ``wr_axi_wdata[69]``                                      +54.9
half_clk_out ``wr_axi_wdata[241]$_DFF_P_``                      ``wr_axi_wdata[241]``                                     +55.6
half_clk_out ``wr_axi_wdata[73]$_DFF_P_``                       ``wr_axi_wdata[73]``                                      +55.9
qtr_clk      ``u_stitch.u_tile_queue.entries[3][38]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[2][115]$_DFF_P_/SI``      +17.3
qtr_clk      ``u_stitch.u_tile_queue.entries[1][32]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[3][36]$_DFF_P_/SI``       +17.5
qtr_clk      ``u_sched.entry_deadline[0][184]$_DFF_P_``         ``u_sched.entry_deadline[0][152]$_DFF_P_/SI``             +17.8
qtr_clk      ``u_sched.entry_deadline[0][120]$_DFF_P_``         ``u_sched.entry_deadline[0][146]$_DFF_P_/SI``             +17.9
qtr_clk      ``tile_desc[64]$_DFF_P_``                          ``u_fetch.u_tile_queue.entries[0][18]$_DFF_P_/D``         +17.9
qtr_clk_out  ``desc_out_data[5]$_DFF_P_``                       ``desc_out_data[5]``                                      +85.3
qtr_clk_out  ``desc_out_data[60]$_DFF_P_``                      ``desc_out_data[60]``                                     +87.6
qtr_clk_out  ``desc_out_data[62]$_DFF_P_``                      ``desc_out_data[62]``                                     +88.1
qtr_clk_out  ``desc_out_data[9]$_DFF_P_``                       ``desc_out_data[9]``                                      +88.2
qtr_clk_out  ``desc_out_data[46]$_DFF_P_``                      ``desc_out_data[46]``                                     +88.5
ring_clk     ``ring_in_flit[47]``                               ``ring_out_flit[47]$_DFF_P_/D``                           +18.7
ring_clk     ``ring_in_flit[44]``                               ``ring_out_flit[44]$_DFF_P_/D``                           +18.8
ring_clk     ``u_ring_node.u_handshake_sync.stage1[1]$_DFF_P_`` ``u_ring_node.ack_seen$_DFF_P_/D``                        +18.9
ring_clk     ``ring_in_valid``                                  ``ring_out_flit[52]$_SDFF_PN1_/D``                        +19.2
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
``u_stitch.u_stage0.u_macro/clk`` (clock network of 9 cells)      fakeram_256x128    rise      208.9     208.9
clock uncertainty                                                                               10.0     218.9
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
half_clk_out ``wr_axi_wdata[226]$_DFF_P_``                      ``wr_axi_wdata[226]``                                     +53.2
half_clk_out ``wr_axi_wdata[222]$_DFF_P_``                      ``wr_axi_wdata[222]``                                     +54.8
half_clk_out ``wr_axi_wdata[69]$_DFF_P_``                       ``wr_axi_wdata[69]``                                      +54.9
half_clk_out ``wr_axi_wdata[241]$_DFF_P_``                      ``wr_axi_wdata[241]``                                     +55.6
half_clk_out ``wr_axi_wdata[73]$_DFF_P_``                       ``wr_axi_wdata[73]``                                      +55.9
qtr_clk      ``u_stitch.u_tile_queue.entries[3][38]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[2][115]$_DFF_P_/SI``      +17.3
qtr_clk      ``u_stitch.u_tile_queue.entries[1][32]$_DFF_P_``   ``u_stitch.u_tile_queue.entries[3][36]$_DFF_P_/SI``       +17.5
qtr_clk      ``u_sched.entry_deadline[0][184]$_DFF_P_``         ``u_sched.entry_deadline[0][152]$_DFF_P_/SI``             +17.8
qtr_clk      ``u_sched.entry_deadline[0][120]$_DFF_P_``         ``u_sched.entry_deadline[0][146]$_DFF_P_/SI``             +17.9
qtr_clk      ``tile_desc[64]$_DFF_P_``                          ``u_fetch.u_tile_queue.entries[0][18]$_DFF_P_/D``         +17.9
qtr_clk_out  ``desc_out_data[5]$_DFF_P_``                       ``desc_out_data[5]``                                      +85.3
qtr_clk_out  ``desc_out_data[60]$_DFF_P_``                      ``desc_out_data[60]``                                     +87.6
qtr_clk_out  ``desc_out_data[62]$_DFF_P_``                      ``desc_out_data[62]``                                     +88.1
qtr_clk_out  ``desc_out_data[9]$_DFF_P_``                       ``desc_out_data[9]``                                      +88.2
qtr_clk_out  ``desc_out_data[46]$_DFF_P_``                      ``desc_out_data[46]``                                     +88.5
ring_clk     ``ring_in_flit[47]``                               ``ring_out_flit[47]$_DFF_P_/D``                           +18.7
ring_clk     ``ring_in_flit[44]``                               ``ring_out_flit[44]$_DFF_P_/D``                           +18.8
ring_clk     ``u_ring_node.u_handshake_sync.stage1[1]$_DFF_P_`` ``u_ring_node.ack_seen$_DFF_P_/D``                        +18.9
ring_clk     ``ring_in_valid``                                  ``ring_out_flit[52]$_SDFF_PN1_/D``                        +19.2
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
``u_stitch.u_stage0.u_macro/clk`` (clock network of 9 cells)      fakeram_256x128    rise      208.9     208.9
clock uncertainty                                                                               10.0     218.9
clock reconvergence pessimism                                                                   -9.5     209.4
library hold time                                                                               50.0     259.4
data required time                                                                                       259.4
slack                                                                                                    +15.3
================================================================= ================== ==== ========== =========
