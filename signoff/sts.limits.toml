kind = "block"
kit = "asap7"
cells = 48000                  # about 48,000 planned

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power]
macro_mw.fakeram_256x128 = 1.5 # each SRAM, for IR

# clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["half_clk*"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["qtr_clk*"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]              # scan shift at 100 MHz, dividers bypassed
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets
[[timing.port]]
name = ["rd_axi_*", "wr_axi_*"]
modes = ["func"]               # north edge, half_clk
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["isp_*"]
modes = ["func"]               # east edge, core_clk
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]               # west edge, qtr_clk
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]      # west edge, ring_clk
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload, from the bench's FIGURE lines
[[goal]]
figure = "bench_feed_busy_pct"
min = 98

[[goal]]
figure = "bench_tile_gap_cycles"
max = 8

# outline at the 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 44000
