source flow/settings.tcl
set build $::env(BUILD)
read_db $build/global_route_both.odb

# Hold at FF once more, with only that corner loaded. In a session with both corners the divided clocks
# carry part of the slow latency at the fast corner too, so the routed design of run route_06 missed hold
# at FF by 22 ps on 797 endpoints although both-corner repair had left 20 ps everywhere.
read_timing_one_corner fast
set_wire_rc -clock -layer M5

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
report_worst_slack -min

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion_fast.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build/global_route.odb
