source flow/settings.tcl
set build $::env(BUILD)
read_db $build/global_route.odb

read_timing_after_tree
estimate_parasitics -global_routing

# Detailed routing is long, so it starts only with timing nearly met on the global routes. Setup has
# come out 20 to 45 ps better on the routed wires of ASAP7 blocks, so a small miss may go on.
# The scan-enable pins are left out of the setup bar: flow.sdc times scan_en at the functional period
# only so that repair builds its tree, while it switches at the 10 ns shift period.
# Hold is judged in the global routing stage's session with FF alone, since with both corners in one
# session the divided clocks carry part of the slow latency at the fast corner (route_04: a core_clk
# capture at 271 ps against at most 237 ps with the fast corner alone).
set setup 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
  if {![string match */SE [get_full_name [get_property $path endpoint]]]} {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
}
puts [format "global routes: %.1f ps of setup slack without scan-enable pins" $setup]
if {$setup < -50} {
  utl::error FLW 41 [format "global routes leave %.1f ps of setup slack" $setup]
}

# detailed route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/route_drc.rpt -verbose 1
# The kit's technology LEF holds no antenna rule and its libraries no diode cell, so there is nothing for
# repair_antennas to fix; the check runs and its count goes to the log.
check_antennas
write_db $build/route.odb
