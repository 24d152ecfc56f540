source flow/settings.tcl
set build $::env(BUILD)
read_db $build/eco.odb

# The clock tree stage moves registers off long branch nets before routing. This stage applies the same
# rule to the routed database, as a guard and a scripted clock ECO: it moves nothing and routes nothing
# when the tree already keeps the rule.
set moved [move_branch_sinks]
puts "clock eco: [llength $moved] registers moved"

# the changed clock nets routed with the other wires kept, as in the ECO stage
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[open_nets] > 0} {
  global_route -congestion_report_file $build/clock_eco_congestion.rpt -verbose -allow_congestion -congestion_iterations 5
  detailed_route -output_drc $build/clock_eco_drc.rpt -verbose 1
}
check_antennas
write_db $build/clock_eco.odb

# timing at FF on the extracted wires
read_timing_one_corner fast
report_extracted $build/clock_eco_fast.spef
