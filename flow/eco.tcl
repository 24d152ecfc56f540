source flow/settings.tcl
set build $::env(BUILD)
set corner $::env(CORNER)

# One corner a session, as sign-off times it, so that the forwarded clocks keep their own latency and
# their port paths get hold repair too. The slow pass also repairs setup and leaves its changed nets
# unrouted. The fast pass then routes the whole design again: detailed routing over the wires of the
# routed database stopped on checkConnectivity errors (run eco_01), at nets whose guides miss pins.
set start [dict get {slow route fast eco_slow} $corner]
read_db $build/$start.odb
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# parasitics from the routed wires, with sign-off's extraction rules
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build/${start}_$corner.spef
read_spef $build/${start}_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Slew and capacitance are judged on the extracted wires, which repair_design does not use for a net it
# has not changed (EST-0027), so the drivers of the failing nets are sized up here first. repair_design
# then works on placement estimates with a margin of 10%, and timing repair on the extracted wires again.
proc electrical_drivers {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {$inst ni $drivers} {
          lappend drivers $inst
        }
      }
    }
  }
  return $drivers
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

foreach name [electrical_drivers] {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  set bigger ""
  if {[regexp {^(.*x)(\d+)f?(_ASAP7_75t_\w+)$} $master -> stem drive tail]} {
    for {set size [expr {$drive + 1}]} {$size <= 24 && $bigger eq ""} {incr size} {
      foreach candidate [list $stem$size$tail ${stem}${size}f$tail] {
        if {$bigger eq "" && [[ord::get_db] findMaster $candidate] ne "NULL"} {
          set bigger $candidate
        }
      }
    }
  }
  if {$bigger eq ""} {
    puts "eco $corner: $name ($master) has no larger drive"
  } else {
    puts "eco $corner: $name from $master to $bigger"
    $inst swapMaster [[ord::get_db] findMaster $bigger]
  }
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_spef $build/${start}_$corner.spef
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap
}
repair_timing -hold -hold_margin $hold_margin

# unchanged cells locked, so that legalization moves only new and resized ones
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco $corner: [llength $changed] cells added or resized"

# the wires of every net on a changed cell go, so that the router connects the moved pins afresh
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {$corner eq "slow"} {
  write_db $build/eco_slow.odb
  exit
}

# every signal and clock wire goes, and the design is routed again from fresh guides
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/eco_congestion.rpt -verbose
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas
write_db $build/eco.odb

extract_parasitics -ext_model_file $rules
write_spef $build/eco_$corner.spef
read_spef $build/eco_$corner.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
