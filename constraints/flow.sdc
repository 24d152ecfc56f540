# Repair in the flow sees scan_en and the chain inputs free, so that the scan enable gets a buffer tree and the
# shift paths get hold repair. Sign-off reads func.sdc and shift.sdc alone.
source constraints/func.sdc

# scan ports free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports {scan_in[7]}]

# A 50-load net of 75 fF over 24 by 32 um passed repair on placement estimates and broke the 320 ps slew
# limit at FF once routed (run eco_03). Repair splits every net above 20 loads, in the flow only.
set_max_fanout 20 [current_design]
