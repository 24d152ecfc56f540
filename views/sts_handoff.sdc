# times in ps and loads in fF, the units of the asap7 libraries
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# divided clocks at the divider gates, rising on core_clk edges with its high phase
create_generated_clock -name half_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clocks.u_half_gate.u_icg/GCLK]
create_generated_clock -name qtr_clk -source [get_ports core_clk] -edges {1 2 9} \
  [get_pins u_clocks.u_qtr_gate.u_icg/GCLK]
set_clock_uncertainty -setup 60 [get_clocks half_clk]
set_clock_uncertainty -setup 120 [get_clocks qtr_clk]
set_clock_uncertainty -hold 10 [get_clocks {half_clk qtr_clk}]

# forwarded clocks, each from its own gate
create_generated_clock -name half_clk_out -source [get_ports core_clk] -edges {1 2 5} \
  [get_ports half_clk_out]
create_generated_clock -name qtr_clk_out -source [get_ports core_clk] -edges {1 2 9} \
  [get_ports qtr_clk_out]
set_clock_uncertainty -setup 60 [get_clocks half_clk_out]
set_clock_uncertainty -setup 120 [get_clocks qtr_clk_out]
set_clock_uncertainty -hold 10 [get_clocks {half_clk_out qtr_clk_out}]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# functional mode: scan shift off and the clock gates' test enable low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# the chain inputs reach only scan flops' SI pins, which scan_en deselects here, so they are held low as well
set_case_analysis 0 [get_ports scan_in*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM model has a typical view only, so it takes a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_load 10 [all_outputs]

# AXI masters, north edge, on half_clk_out
set axi_inputs [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]
set_input_delay {*}[at_mean_arrival half_clk_out] -max 900 $axi_inputs
set_input_delay {*}[at_mean_arrival half_clk_out] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival half_clk_out] -max 900 $axi_outputs
set_output_delay {*}[at_mean_arrival half_clk_out] -min 0 $axi_outputs

# ISP feed and return, east edge, on core_clk
set isp_inputs [get_ports -filter "direction == input" isp_*]
set isp_outputs [get_ports -filter "direction == output" isp_*]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 $isp_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $isp_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 400 $isp_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $isp_outputs

# descriptors, west edge, on qtr_clk_out
set desc_inputs [get_ports -filter "direction == input" desc_*]
set desc_outputs [get_ports -filter "direction == output" desc_*]
set_input_delay {*}[at_mean_arrival qtr_clk_out] -max 2000 $desc_inputs
set_input_delay {*}[at_mean_arrival qtr_clk_out] -min 0 $desc_inputs
set_output_delay {*}[at_mean_arrival qtr_clk_out] -max 2000 $desc_outputs
set_output_delay {*}[at_mean_arrival qtr_clk_out] -min 0 $desc_outputs

# register ring, west edge, on ring_clk
set ring_inputs [get_ports -filter "direction == input" {ring_in_* ring_out_*}]
set ring_outputs [get_ports -filter "direction == output" {ring_in_* ring_out_*}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 5000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# scan outputs, low while scan_en is low
set_output_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}[at_mean_arrival ring_clk] 0 [get_ports {scan_out[7]}]

# resets, each sampled by a two-flop synchronizer in its own domain
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
# the resets are asynchronous to their clocks, so their paths to the synchronizers are bounded, not timed to an edge
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the synchronizers take any arrival, so these paths have no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between ring_clk and the core clocks
set core_clocks [get_clocks {core_clk half_clk qtr_clk}]
# ring_clk is asynchronous to core_clk, and each crossing goes through a two-flop synchronizer with held data,
# so the held data needs only a bound that is short against the synchronizer's two-cycle latency
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_clocks
set_max_delay 2000 -ignore_clock_latency -from $core_clocks -to [get_clocks ring_clk]
# the same crossings have no hold relation, since the clocks have no fixed phase
set_false_path -hold -from [get_clocks ring_clk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks ring_clk]

