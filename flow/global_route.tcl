source flow/settings.tcl
set build $::env(BUILD)
read_db $build/cts.odb

read_timing_after_tree

# Clock nets at double spacing and the layer's own width. Every routing layer of the kit allows only the
# widths of its LEF58_WIDTHTABLE (on M4 and M5 0.024 um, then 0.12 um), so a double-width wire of 0.048 um
# is no legal width, and the router's RECTONLY rule then flagged its joins to normal-width vias (run route_03).
set tech [ord::get_db_tech]
set spacings {}
foreach name [lrange $routing_layers [lsearch $routing_layers [lindex $clock_layers 0]] end] {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
}
create_ndr -name clock_double_spacing -spacing $spacings
assign_ndr -ndr clock_double_spacing -all_clocks

# global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing is repaired on the global routes, and the design is then routed globally again. Incremental
# routing during repair stopped with GRT-0229 on a clock net of this design.
repair_after_tree
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/global_route_both.odb

