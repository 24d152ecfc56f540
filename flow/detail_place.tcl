source flow/settings.tcl
source flow/spares.tcl
set build $::env(BUILD)
read_db $build/global_place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $dont_use
read_constraints constraints/flow.sdc
check_macros
check_constraints
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# a buffer at every port, with scan_mode's by hand, since buffer_ports passes over an input that case analysis holds
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets scan_mode] -buffer_name input_scan_mode -net_name scan_mode_buffered

# The metal-revision ties keep synthesis's wiring. Left to the tie repair below, each bit's load got a new
# tie named after it and both ties of its pair were removed.
set block [ord::get_db_block]
set revision_pairs [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_regs.g_metal_revision*.u_revision_bit.u_tie_*} [$inst getName]]} {
    regexp {^(.*)\.u_tie_(high|low)$} [$inst getName] -> bit side
    dict set revision_pairs $bit $side [$inst getName]
  }
}
set revision_nets {}
dict for {bit pair} $revision_pairs {
  if {[dict size $pair] != 2} {
    utl::error FLW 83 "metal-revision bit $bit has [dict size $pair] ties"
  }
  foreach name [dict values $pair] {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      $net setDoNotTouch 1
      dict set revision_pairs $bit net [$net getName]
      lappend revision_nets $net
    }
  }
}
if {[dict size $revision_pairs] != 4 || [llength $revision_nets] != 4} {
  utl::error FLW 84 "expected 4 metal-revision pairs each driving one net, found [dict size $revision_pairs] pairs and [llength $revision_nets] nets"
}

# Synthesis leaves one tie cell for each constant, one of which drove 147 pins across the core (place_05):
# each pin gets a tie of its own beside it
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H

# Slew, capacitance and fanout first, then setup on the estimated wires. The 20% margins stand for the
# detours of routing, which the placement estimate does not see.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -skip_pin_swap

# spare cells for a later metal-only change, outside every later repair
insert_spares

# Each revision pair goes beside its bit's load in the register read multiplexer, for the legalizer to
# settle. The cells are looked up again by name, since a handle of a cell that a repair removed points at
# whatever cell took its place.
dict for {bit pair} $revision_pairs {
  set ties {}
  foreach side {high low} {
    set inst [$block findInst [dict get $pair $side]]
    if {$inst eq "NULL"} {
      utl::error FLW 85 "metal-revision tie [dict get $pair $side] was removed by a repair"
    }
    lappend ties $inst
  }
  set net [$block findNet [dict get $pair net]]
  if {$net eq "NULL"} {
    utl::error FLW 86 "metal-revision net [dict get $pair net] was removed by a repair"
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
    }
  }
  if {$load eq ""} {
    utl::error FLW 87 "metal-revision net [dict get $pair net] has no load"
  }
  lassign [$load getLocation] x y
  lassign $ties high low
  $high setLocation [expr {$x - [[$high getMaster] getWidth]}] $y
  $low setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
}

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_net_extremes
write_db $build/place.odb
