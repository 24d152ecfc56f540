source flow/settings.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set finish [dict get {slow eco_slow fast eco} $corner]
read_db $build/${finish}_repaired.odb
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source $platform/setRC.tcl

# Fresh guides for the nets without wires, and a detailed route of those, since the router keeps the
# wires that it finds in the database. Global routing counts those wires against the tracks, so the
# layer adjustments of the routing stage are left off: with both, 615 hold buffers of run eco_04
# overflowed 373 edges. Global routing is not held incremental around the repairs, since started ahead
# of them it stopped repair_timing with GRT-0703.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Where the kept wires fill the channels between the SRAMs, the new nets' guides overflow a few edges
# even so, and 50 extra iterations left all 373 overflows of run eco_04 in place. Detailed routing moves
# the neighbouring wires there, so the guides are taken as they are after a few iterations.
global_route -congestion_report_file $build/${finish}_congestion.rpt -verbose -allow_congestion -congestion_iterations 5
detailed_route -output_drc $build/${finish}_drc.rpt -verbose 1
check_antennas
write_db $build/$finish.odb

# timing on the extracted wires of the pass
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${finish}_$corner.spef
read_spef $build/${finish}_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
