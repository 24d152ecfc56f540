source flow/settings.tcl
set build $::env(BUILD)
read_db $build/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers hung on a branch net of a tree, far from its buffer, move below the nearest leaf buffer of the
# same net. The tree builder left a divider flop of the clock unit on a branch 82 um long, whose clock
# slew at TT was 63 ps against 60 (run signoff_02); below the leaf its latency matches its neighbours'.
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[$iterm isClocked]} {
      lappend sinks $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 20 * $dbu} {
      continue
    }
    set nearest ""
    foreach leaf $leaves {
      lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set leaf_net [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    foreach changed [list $net $leaf_net] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    lappend moved [$iterm getInst]
    puts [format "clock eco: %s from %s to %s, %.1f um from the leaf" [[$iterm getInst] getName] [$net getName] \
      [$leaf_net getName] [expr {double($best) / $dbu}]]
  }
}
puts "clock eco: [llength $moved] registers moved"

# the changed clock nets routed with the other wires kept, as in the ECO stage
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file $build/clock_eco_congestion.rpt -verbose -allow_congestion -congestion_iterations 5
detailed_route -output_drc $build/clock_eco_drc.rpt -verbose 1
check_antennas
write_db $build/clock_eco.odb

# timing at FF on the extracted wires
read_timing_one_corner fast
report_extracted $build/clock_eco_fast.spef
