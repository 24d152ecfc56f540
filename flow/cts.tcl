source flow/settings.tcl
set build $::env(BUILD)
read_db $build/place.odb

read_corners
set_dont_use $dont_use
read_constraints constraints/flow.sdc
check_macros
source $platform/setRC.tcl
# clock wires are estimated at M5's resistance, since the platform's 51 ohm/um is nearly three times what
# the upper layers give
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# divider gates at the root, in a row beside the clock pin
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set x [expr {[$clock_pin xMax] + 2 * $dbu}]
set y [lindex [[$block getCoreArea] ll] 1]
set gates {}
foreach name {u_half_gate u_qtr_gate u_half_out_gate u_qtr_out_gate} {
  set gate [$block findInst u_clocks.$name.u_icg]
  $gate setLocation $x $y
  lappend gates $gate
  set x [expr {$x + [[$gate getMaster] getWidth] + $dbu}]
}
# the gates in slvt at a larger drive, so that the divided trees need less delay ahead of the core tree
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# The gates and the SRAMs come off core_clk while the tree is built. Left on, the gates would be leaves
# of the core tree with the divided trees below them, and the SRAMs would get a macro tree of their own.
set core_net [$block findNet core_clk]
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $gate_pins $sram_pins] {
  $iterm disconnect
}

# The tree is built without regard to the SRAMs and its buffers are legalized afterwards. Kept off them by
# the builder, the branch to the flops west of the SRAM row ran up a channel and back, about 30 ps later
# than the rest. The clock nets get their rule of double spacing at routing, after all repairs.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load -no_obstruction_aware
set_propagated_clock [all_clocks]

# gates back on the root net, ahead of the root buffer
foreach iterm $gate_pins {
  $iterm connect $core_net
}

# the trunks from the gates and the pin to the roots of their trees, which sit at the centres of the sinks
estimate_parasitics -placement
foreach gate [lrange $gates 0 1] {
  set location [lmap value [$gate getLocation] {expr {double($value) / $dbu}}]
  set name [lindex [split [$gate getName] .] 1]
  insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_SL -location $location \
    -buffer_name ${name}_trunk -net_name ${name}_trunk
}
repair_clock_nets
# no register left on a long branch net (see move_branch_sinks)
puts "clock tree: [llength [move_branch_sinks]] registers moved below leaf buffers"

# Each SRAM gets a buffer of its own beside its clock pin, driven from the net above the nearest core_clk
# leaf buffer, so the SRAMs sit at the same depth as the flops. One buffer for both SRAMs of a channel
# drove 50 fF and clocked the pair about 20 ps after the flops of the same branch.
proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm Y] getNet]
    set leaf 1
    foreach load [$below getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend found $inst
    } else {
      lappend found {*}[leaf_buffers $below]
    }
  }
  return $found
}
set leaves [leaf_buffers $core_net]
set sram_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set width [$sram_buffer_master getWidth]
set index 0
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro [[$iterm getInst] getBBox]
  if {$x > ([$macro xMin] + [$macro xMax]) / 2} {
    $buffer setLocation $x [expr {$y - 2 * $dbu}]
  } else {
    $buffer setLocation [expr {$x - $width}] [expr {$y - 2 * $dbu}]
  }
  $buffer setPlacementStatus PLACED
  puts "sram clock buffer $index: [[$iterm getInst] getName] on [$parent getName], [expr {double($best) / $dbu}] um from [$nearest getName]"
  incr index
}
detailed_placement
estimate_parasitics -placement

# The trees are brought to one mean arrival by buffers at the root of the earlier ones, so that the
# crossings see matched clocks. The gap is averaged over both corners, since the trees scale differently.
# Each forwarded clock leaves through its own gate and port buffer with far less delay than the tree of
# its port registers, and is brought up to their mean in the same way.
proc clock_arrival {target} {
  if {[llength [get_clocks -quiet $target]]} {
    return [dict create slow [mean_clock_arrival $target slow] fast [mean_clock_arrival $target fast]]
  }
  # A pin's latest arrival is the slow corner's late one and its earliest the fast corner's early one, so
  # the OCV derates come off to give the midway arrival that mean_clock_arrival reports for registers.
  set pin [get_pins $target]
  return [dict create slow [expr {[get_property $pin arrival_max_rise] / 1.05}] \
    fast [expr {[get_property $pin arrival_min_rise] / 0.95}]]
}

proc delay_clock {net_name target reference corners offset} {
  set block [ord::get_db_block]
  set goal [clock_arrival $reference]
  set count 0
  while {1} {
    set arrival [clock_arrival $target]
    set gap 0.0
    foreach corner $corners {
      set gap [expr {$gap + ([dict get $goal $corner] + $offset - [dict get $arrival $corner]) / [llength $corners]}]
    }
    if {$gap < 5.0 || $count >= 40} {
      break
    }
    set driver [[$block findNet $net_name] getFirstOutput]
    set location [lmap value [[$driver getInst] getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
    insert_buffer -net $net_name -buffer_cell BUFx4_ASAP7_75t_SL -location $location \
      -buffer_name ${net_name}_delay -net_name ${net_name}_delayed
    incr count
  }
  puts [format "%s: %d delay buffers, %s ps against %s ps for %s" $target $count \
    [dict map {corner value} $arrival {format %.1f $value}] [dict map {corner value} $goal {format %.1f $value}] $reference]
}

estimate_parasitics -placement
set means {}
foreach clock {core_clk half_clk qtr_clk} {
  set arrivals [clock_arrival $clock]
  lappend means $clock [expr {([dict get $arrivals slow] + [dict get $arrivals fast]) / 2}]
}
set latest [lindex [lsort -real -stride 2 -index 1 $means] end-1]
foreach clock {core_clk half_clk qtr_clk} {
  if {$clock ne $latest} {
    set root [$block findInst clkbuf_0_$clock]
    delay_clock [[[$root findITerm A] getNet] getName] $clock $latest {slow fast} 0.0
  }
}
foreach {port clock gate} {half_clk_out half_clk u_half_out_gate qtr_clk_out qtr_clk u_qtr_out_gate} {
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  delay_clock [[[[$block findInst u_clocks.$gate.u_icg] findITerm GCLK] getNet] getName] \
    [[$driver getInst] getName]/[[$driver getMTerm] getName] $clock {slow fast} 0.0
}

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
skip_forwarded_hold
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

repair_after_tree

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts_both.odb
