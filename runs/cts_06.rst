Run cts_06: the core_clk tree without obstruction avoidance, and a buffer for each SRAM
=======================================================================================

The cts_04 tree reached its latest core_clk flops, in the north-west corner
west of the SRAM row, over a branch that ran up an SRAM channel and back. The
tree builder kept its branch points off the macros, so clkbuf_3_3_0 sat in the
channel at (117, 134) and its child 80 um west:

.. code-block:: text

   229.7 ^ clkbuf_3_3_0_core_clk/Y
    52.8 282.6 ^ clkbuf_4_7_0_core_clk/Y (BUFx12f)   110 um branch
    37.0 319.6 ^ clkbuf_6_29_0_core_clk/Y (fanout 20, 33.9 fF)
    38.4 358.0 ^ clkbuf_leaf_187_core_clk/Y
         358.3   u_linebank.queue_data[2][242]/CLK

Every flop west of the SRAM row arrived 30 to 40 ps after the rest. The SRAM
pairs were also late: one BUFx8 for both SRAMs of a channel drove 52 fF in
70 ps, so the SRAMs were the latest sinks (360.0 ps).

The stage now builds the tree with ``-no_obstruction_aware`` (the buffers are
legalized afterwards) and gives each SRAM a BUFx16f of its own beside its
clock pin. The same flop is then reached over 217 um of branches instead of
about 275:

.. code-block:: text

   28.3 254.8 ^ clkbuf_4_4_0_core_clk/Y
   34.8 289.6 ^ clkbuf_6_17_0_core_clk/Y
   38.0 327.5 ^ clkbuf_leaf_187_core_clk/Y
        327.9   /CLK

All variants ran on a copy of the place_05 database with the stage script at
4 threads, and were read with ``scripts/clock_report.tcl`` in the functional
mode on placement estimates (SS, with FF in parentheses):

======================= ============= ============= ============ ============
figure                  cts_04        v1            v2           cts_06 (v3)
======================= ============= ============= ============ ============
core_clk insertion      358.3 (254.3) 332.6 (235.5) 406.2        334.2 (239.6)
core_clk with SRAMs     360.0         342.8         406.2        337.7
half_clk, qtr_clk       357.3, 345.7  336.3, 340.5  386.4, 364.9 336.3, 340.5
core_clk skew           69.8          50.7          95.4         51.6
worst crossing skew     44.9          41.4          65.2         41.4
worst port offset       35.4          24.9          33.6         24.9
hold buffers            1,097         1,138         21           1,057
======================= ============= ============= ============ ============

v1 is ``-no_obstruction_aware`` with a BUFx16f for each SRAM pair, and v2
tried clusters of 20 within 80 um, which broke the skew limit. Four more
variants (BUFx16f trunk buffers, BUFx24 SRAM buffers, SRAM buffers one level
higher) came out 2 to 7 ps later than v3. The stage's setup slack at its end
was -11.3 ps against -4.4 ps for cts_04; the endpoints behind it were not
read. Nothing here was routed or extracted, so every figure is an estimate on
the SRAM's single typical view. What now sets the insertion is one branch
buffer that the legalizer moved to the east edge (clkbuf_6_61_0).

The stage then ran in the flow (route_05, eco_03). On the routed and
extracted database of eco_03 the clock report reads core_clk insertion
309.0 ps at SS (half_clk 295.2, qtr_clk 318.2), core_clk skew 48.2 ps, worst
crossing skew 37.6 ps and worst port-register offset 18.3 ps.
