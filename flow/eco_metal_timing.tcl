source flow/settings.tcl
set eco $::env(ECO_BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
read_db $eco/final.odb

# one corner a session, on wires extracted with sign-off's rules
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/timing_${mode}_$corner.spef
read_spef $eco/timing_${mode}_$corner.spef

# worst setup and hold slack by clock, in ps, and the electrical misses
set report [open $eco/timing_${mode}_$corner.txt w]
puts $report "mode $mode, corner $corner"
puts $report [format "%-14s %10s %10s" clock setup_wns hold_wns]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set setup "-"
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] {
    set setup [format %.1f [get_property $path slack]]
  }
  set hold "-"
  foreach path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] {
    set hold [format %.1f [get_property $path slack]]
  }
  puts $report [format "%-14s %10s %10s" $clock $setup $hold]
}
puts $report [format "worst setup %.1f, worst hold %.1f, slew misses %d, capacitance misses %d" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
close $report
puts [read [open $eco/timing_${mode}_$corner.txt]]
