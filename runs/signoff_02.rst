Runs signoff_02 and signoff_03: the M7-strap grid and the new stages through sign-off
======================================================================================

Both runs are ``make`` builds of the flow (place_06, route_07, eco_05) taken to
GDS and views, and the whole sign-off command with ``--record``. signoff_02
read the ECO stage's database; signoff_03 read it after the clock ECO stage of
commit e440d95.

signoff_02 failed three checks. Two were its pending rows, since the failures
they stood for were gone: drc passed with the M7-strap grid, and electrical
passed with the fanout bound at placement. The third was one clock pin:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row sts:electrical: remove the row
   FAIL  clocks       26 of 28 items passed
        fail slew/func/TT: 63.115 ps (at most 60), u_clocks.half_enable$_SDFF_PN0_/CLK; 1 of 11186 pins over
   FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row sts:drc: remove the row
   slack setup/func/SS 0.07635 ns, u_stitch.u_address_queue.read_ptr[1]$_SDFFE_PP0P_/QN to u_stitch.row_address[3]$_DFFE_PP_/D
   slack hold/func/FF 0.018607 ns, u_linebank.queue_data[3][320]$_DFFE_PP_/QN to u_linebank.u_bank3.u_macro/wd_in[64]
   ir    drop/VDD: 1.1589 % (at most 3), 8.11 mV at sram_clock_buffer_8 (169.02, 144.45)
   ir    drop/VSS: 1.0873 % (at most 3), 7.61 mV at sram_clock_buffer_0 (259.902, 144.72)

The tree builder had left the clock unit's ``half_enable`` flop, which the
placement stage now sets at the south-west corner, on a branch net of
``core_clk`` whose buffer stands 82 um north of it; the net's leaf buffer for
the corner stands 7.6 um away. The clock ECO stage (``flow/clock_eco.tcl``)
moves every register on a branch net more than 20 um from its driver below
the nearest leaf buffer of that net, and routes the two changed clock nets
with every other wire kept. It moved that one flop, and detailed routing
ended with zero violations; hold at FF on the stage's own extraction stayed
at +18.6 ps.

================================== =================== ===================
figure                             eco_03 (signoff_01) signoff_02
================================== =================== ===================
setup, func, SS                    +45.2 ps            +76.4 ps
hold, func and shift, FF           +0.4 ps             +18.6 ps
setup, shift, SS                   +882 ps             +717 ps
static drop, VDD                   2.99%               1.16%
static drop, VSS                   2.44%               1.09%
DRC rules beyond a stock block     2 (327 markers)     0
slew, capacitance                  6 pins at FF over   pass
clock slew at TT                   54.2 ps             63.1 ps (1 pin)
core_clk skew (own report, SS)     48.2 ps             37.5 ps
core_clk insertion (own, SS)       309.0 ps            297.9 ps
placed cells                       58,398              66,330
cell area, utilization             8,885 um2, 55.2%    9,371 um2, 56.3%
power at the workload              66.9 mW             68.0 mW
routed wire length                 522,000 um          590,661 um
================================== =================== ===================

The extra 7,900 cells are mostly hold buffers from the 20 ps margin, and the
extra wire comes from spreading the cells over the whole band (run place_06).

signoff_03 read the database of the clock ECO stage and gave SIGNOFF PASS:

.. code-block:: text

   PASS  clocks       28 of 28 items passed
   clocks slew/func/TT 30.99 ps (at most 60), ring_out_flit[7]$_DFF_P_/CLK; 0 of 11186 pins over
   electrical slew/func/TT 0 pins over; worst place9858/A 0.2435 ns (at most 0.32)
   PASS  drc          3 of 3 items passed
        note: the deck ran on 90 of the die's 450 windows; --seed draws others
   SIGNOFF PASS sts: 30 passed; not applicable: frozen, antenna, levels, record

Its timing, drop and power figures equal those of signoff_02 to the reported
digits, as the clock ECO stage changed one clock pin. The project's own checks
passed on the same database: scan shift through all eight chains (7 x 1,579 and
128), four-state reset on both netlists, the clock report at SS and FF in both
modes (core_clk skew 34.4 ps and insertion 295.9 ps at SS, crossings at most
30.1 ps, port registers within 18.7 ps), SLVT share 2.3%, the floorplan check
and 288 bench runs from 24 random starts. The DRC deck judged a sample of 90
windows of 450, as the command does by default; a second sample
(``--only drc --seed 2``) also passed, with 57,527 markers in the 16 rules
that stock blocks break too.
