# times in ps and loads in fF, the units of the asap7 libraries
# The block is timed by its Liberty model, which relates every port to core_clk or ring_clk. The ISP and ring
# budgets count from the mean clock arrival at the block's registers, which differs by corner, so the views
# script writes one copy a corner with core_clk_mean and ring_clk_mean filled in.

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# forwarded clocks, generated on their ports, so their phase is that of the block's own trees
create_generated_clock -name half_clk_out -source [get_ports core_clk] -edges {1 2 5} [get_ports half_clk_out]
create_generated_clock -name qtr_clk_out -source [get_ports core_clk] -edges {1 2 9} [get_ports qtr_clk_out]
set_propagated_clock [get_clocks {half_clk_out qtr_clk_out}]
set_clock_uncertainty -setup 60 [get_clocks half_clk_out]
set_clock_uncertainty -setup 120 [get_clocks qtr_clk_out]
set_clock_uncertainty -hold 10 [get_clocks {half_clk_out qtr_clk_out}]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [get_clocks ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]

# drivers and loads, with the clock ports left to the chip's trees
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# AXI masters, north edge, from half_clk_out at its port
set_input_delay -clock half_clk_out -max 900 [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
set_input_delay -clock half_clk_out -min 0 [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
set_output_delay -clock half_clk_out -max 900 [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]
set_output_delay -clock half_clk_out -min 0 [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]
# The AXI registers inside are on half_clk, which rises with every second core_clk edge, while the model
# relates them to core_clk. Each transfer is therefore given one half_clk period, with hold at the launch edge.
set_multicycle_path -setup -end 2 -from [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
set_multicycle_path -hold -end 1 -from [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
set_multicycle_path -setup -start 2 -to [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]
set_multicycle_path -hold -start 1 -to [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]

# ISP feed and return, east edge, from the mean core_clk arrival of ${core_clk_mean} ps
set_input_delay -clock core_clk -max [expr {400 + ${core_clk_mean}}] [get_ports -filter "direction == input" isp_*]
set_input_delay -clock core_clk -min [expr {0 + ${core_clk_mean}}] [get_ports -filter "direction == input" isp_*]
set_output_delay -clock core_clk -max [expr {400 - ${core_clk_mean}}] [get_ports -filter "direction == output" isp_*]
set_output_delay -clock core_clk -min [expr {0 - ${core_clk_mean}}] [get_ports -filter "direction == output" isp_*]

# descriptors, west edge, from qtr_clk_out at its port
set_input_delay -clock qtr_clk_out -max 2000 [get_ports -filter "direction == input" desc_*]
set_input_delay -clock qtr_clk_out -min 0 [get_ports -filter "direction == input" desc_*]
set_output_delay -clock qtr_clk_out -max 2000 [get_ports -filter "direction == output" desc_*]
set_output_delay -clock qtr_clk_out -min 0 [get_ports -filter "direction == output" desc_*]
# the descriptor registers are on qtr_clk, every fourth core_clk edge, so each transfer has one qtr_clk period
set_multicycle_path -setup -end 4 -from [get_ports -filter "direction == input" desc_*]
set_multicycle_path -hold -end 3 -from [get_ports -filter "direction == input" desc_*]
set_multicycle_path -setup -start 4 -to [get_ports -filter "direction == output" desc_*]
set_multicycle_path -hold -start 3 -to [get_ports -filter "direction == output" desc_*]

# register ring, west edge, from the mean ring_clk arrival of ${ring_clk_mean} ps
set_input_delay -clock ring_clk -max [expr {5000 + ${ring_clk_mean}}] [get_ports {ring_in_*}]
set_input_delay -clock ring_clk -min [expr {0 + ${ring_clk_mean}}] [get_ports {ring_in_*}]
set_output_delay -clock ring_clk -max [expr {5000 - ${ring_clk_mean}}] [get_ports {ring_out_*}]
set_output_delay -clock ring_clk -min [expr {0 - ${ring_clk_mean}}] [get_ports {ring_out_*}]

# resets, each sampled by a two-flop synchronizer in its own domain
set_input_delay -clock core_clk [expr {0 + ${core_clk_mean}}] [get_ports rst_n]
set_input_delay -clock ring_clk [expr {0 + ${ring_clk_mean}}] [get_ports ring_rst_n]
# the resets are asynchronous to their clocks, so their paths to the synchronizers are bounded, not timed to an edge
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the synchronizers take any arrival, so these paths have no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
