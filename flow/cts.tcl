source flow/settings.tcl
source flow/spares.tcl
source scripts/scan.tcl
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

# Each SRAM's own gate sits beside its clock pin and stays off the tree until the tree is built. An
# ICGx2 gave the SRAM clock pins 72 ps of slew at TT against sign-off's 60 ps (run gates_03).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[string match *.u_clock_gate.u_icg [$inst getName]]} {
    lappend sram_gates $inst
  }
}
foreach gate $sram_gates {
  $gate swapMaster $gate_master
  set clock_pin [lindex [[[$gate findITerm GCLK] getNet] getITerms] 0]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set clock_pin $iterm
    }
  }
  lassign [$clock_pin getAvgXY] found x y
  set macro [[$clock_pin getInst] getBBox]
  if {$x < ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {$x - [$gate_master getWidth]}]
  }
  $gate setLocation $x [expr {$y - 2 * $dbu}]
  $gate setPlacementStatus PLACED
}

# Register clock gates. A group of more than 24 registers or spread over more than 60 um is halved along
# its longer side until each part fits, and each part gets a clone of the gate. Every gate then sits at
# the centre of its registers and drives them without a buffer, so that it can stand in for a leaf
# buffer of the tree.
proc register_parts {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $limit && [llength $sinks] <= 24) || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_parts [lrange $sorted 0 $half-1] $limit] [register_parts [lrange $sorted $half end] $limit]]
}

set register_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set register_gates {}
foreach inst [$block getInsts] {
  if {[string match clock_gate_* [$inst getName]]} {
    lappend register_gates $inst
  }
}
set clones {}
foreach gate $register_gates {
  $gate swapMaster $register_gate_master
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set index 0
  foreach part [register_parts $sinks [expr {60 * $dbu}]] {
    set instance $gate
    if {$index > 0} {
      set name [$gate getName]_clone_$index
      set instance [odb::dbInst_create $block $register_gate_master $name]
      foreach pin {CLK ENA SE} {
        [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      # a net named after an instance would read back from SPEF as a pin of that instance (STA-1652)
      set net [odb::dbNet_create $block ${name}_clock]
      $net setSigType CLOCK
      [$instance findITerm GCLK] connect $net
      foreach sink $part {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
      }
      lappend clones $instance
    }
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]]] / [llength $part])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]]] / [llength $part])}]
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    incr index
  }
}
set register_gates [concat $register_gates $clones]
puts "register clock gates: [llength $register_gates], [llength $clones] of them clones"
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# The divider gates and the SRAM gates come off core_clk while the tree is built. Left on, the divider
# gates would be leaves of the core tree with the divided trees below them, and the SRAM gates would be
# leaves with the SRAMs a level later than the flops.
set core_net [$block findNet core_clk]
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
set sram_gate_pins [lmap gate $sram_gates {$gate findITerm CLK}]
foreach iterm [concat $gate_pins $sram_gate_pins] {
  $iterm disconnect
}

# The registers of each register gate come off its output while the tree is built, so that the builder
# takes the gate for a register, clusters it with its neighbours and builds no subtree below it.
set gated_pins {}
foreach gate $register_gates {
  set net [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  dict set gated_pins [$gate getName] $pins
  foreach iterm $pins {
    $iterm disconnect
  }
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
# the spare flops, now on leaf nets, out of every repair
keep_spares

# registers back on their gates
foreach gate $register_gates {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [dict get $gated_pins [$gate getName]] {
    $iterm connect $net
  }
}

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
proc nearest_leaf {leaves inst} {
  lassign [$inst getLocation] x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  return $nearest
}

# A gate clocks its registers about one leaf buffer's delay after the leaf net it hangs on, which the
# clock limits allow. A gate clustered on a shallow branch clocks them early (run gates_01: 70 ps before
# the mean of their clock's ungated registers, on half_clk), and such a gate gets a buffer ahead of its
# clock pin, in rounds, while its registers stay more than 15 ps early. A buffer that left them further
# from that mean is taken out again.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [lindex [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      lappend found {*}[gated_registers [$output getNet]]
    } elseif {[$iterm isClocked]} {
      lappend found $iterm
    }
  }
  return $found
}

proc register_lateness {gate means} {
  set pins [lmap iterm [gated_registers [[$gate findITerm GCLK] getNet]] {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  if {![llength $pins]} {
    return 0.0
  }
  set clock [get_full_name [lindex [get_property [get_pins [$gate getName]/CLK] clocks] 0]]
  if {![dict exists $means $clock]} {
    return 0.0
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_max_rise] / 1.05 + [get_property $pin arrival_min_rise] / 0.95) / 2}]
  }
  return [expr {$total / [llength $pins] - [dict get $means $clock]}]
}

# mean arrival of each clock's registers that no register gate drives, the reference that the gates are
# brought to, since a mean over all registers moves with the gates
proc ungated_means {gates} {
  set gated {}
  foreach gate $gates {
    foreach iterm [gated_registers [[$gate findITerm GCLK] getNet]] {
      dict set gated [[$iterm getInst] getName] 1
    }
  }
  set sums {}
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [dict exists $gated [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $sums $clock]} {
      dict set sums $clock 0.0
    }
    dict incr counts $clock
    dict set sums $clock [expr {[dict get $sums $clock] + \
      ([get_property $pin arrival_max_rise] / 1.05 + [get_property $pin arrival_min_rise] / 0.95) / 2}]
  }
  return [dict map {clock sum} $sums {expr {$sum / [dict get $counts $clock]}}]
}

set history {}
set settled {}
for {set round 0} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set means [ungated_means $register_gates]
  set moved 0
  foreach gate $register_gates {
    set name [$gate getName]
    set clock_pin [$gate findITerm CLK]
    if {$name in $settled} {
      continue
    }
    set late [register_lateness $gate $means]
    if {[dict exists $history $name]} {
      lassign [dict get $history $name] before net added
      dict unset history $name
      if {abs($late) >= abs($before) - 2.0} {
        # the last buffer did not help, so it goes and the gate stays
        $clock_pin disconnect
        $clock_pin connect $net
        if {$added ne ""} {
          set buffer [[ord::get_db_block] findInst $added]
          set delayed [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delayed
        }
        lappend settled $name
        continue
      }
    }
    if {$round == 4 || $late > -15.0} {
      continue
    }
    # a buffer made in the database, since a resizer insertion among database edits upsets the
    # parasitics estimate (EST-0104)
    set current [$clock_pin getNet]
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] ${name}_delay_$round]
    set delayed [odb::dbNet_create $block ${name}_delayed_$round]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $delayed
    $clock_pin disconnect
    $clock_pin connect $delayed
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    dict set history $name [list $late $current ${name}_delay_$round]
    incr moved
  }
  puts "gate delays, round $round: $moved buffers added"
  if {!$moved && ![dict size $history]} {
    break
  }
}
estimate_parasitics -placement
foreach gate $register_gates {
  puts [format "gate %s on %s: registers %.1f ps from the ungated mean" [$gate getName] \
    [[[$gate findITerm CLK] getNet] getName] [register_lateness $gate $means]]
}

# Each SRAM gate hangs on a tree net through a tap buffer of its own, placed beside the net's driver, and
# a repeater halfway, so that the long wire to the SRAM loads the tap buffers and not the tree: hung on
# the root nets directly in run gates_01, the gates' wires slowed the whole core_clk tree by 70 ps. The
# tap starts on the net above the core_clk leaf buffer nearest the SRAM, where the SRAM is clocked about
# as late as the flops. The SRAM's inputs need 50 ps of hold, more than a flop's clock to output, so the
# tap then climbs the tree a buffer at a time until the inputs meet the SRAM hold margin at the fast
# corner, as long as they keep 150 ps of setup at the slow corner.
proc move_tap {tap net} {
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  lassign [[$driver getInst] getLocation] x y
  $tap setLocation $x $y
  # the repeater halfway to the gate, so that neither wire is long enough to slow the clock edge
  lassign [dict get $::tap_parts [$tap getName]] repeater gate
  lassign [$gate getLocation] gate_x gate_y
  $repeater setLocation [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]
}
# the builder's own leaf buffers, not the buffers ahead of early register gates
set leaves [lmap leaf [leaf_buffers $core_net] {expr {[string match clkbuf_leaf_* [$leaf getName]] ? $leaf : [continue]}}]
set taps {}
set ::tap_parts {}
set index 0
foreach gate $sram_gates {
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] sram_tap_$index]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] sram_tap_${index}_repeat]
  dict set ::tap_parts [$tap getName] [list $repeater $gate]
  # nets named apart from their buffers, since SPEF reads a net named after an instance as its pin
  set net [odb::dbNet_create $block sram_tap_${index}_clock]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  [$repeater findITerm A] connect $net
  set net [odb::dbNet_create $block sram_tap_${index}_repeat_clock]
  $net setSigType CLOCK
  [$repeater findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $tap setPlacementStatus PLACED
  $repeater setPlacementStatus PLACED
  move_tap $tap [[[nearest_leaf $leaves $gate] findITerm A] getNet]
  dict set taps [$gate getName] $tap
  incr index
}

proc sram_input_slack {gate} {
  set macro [[lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
  }] 0] getInst]
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# A climb that leaves hold worse, where the wire from a tap far up the tree outweighs the buffer it
# skips, is undone and the tap stays. No tap goes further than 160 um from its gate: at 250 um the
# halves of the wire gave the gate's clock pin 102 ps of slew at TT against sign-off's 60 ps (run
# gates_03).
set climbing $sram_gates
set last {}
for {set round 0} {$round < 8 && [llength $climbing]} {incr round} {
  estimate_parasitics -placement
  set next {}
  foreach gate $climbing {
    lassign [sram_input_slack $gate] setup hold
    set tap [dict get $taps [$gate getName]]
    set tree_net [[$tap findITerm A] getNet]
    set driver [$tree_net getFirstOutput]
    puts [format "sram gate %s through %s on %s: setup %.1f ps, hold %.1f ps" [$gate getName] [$tap getName] \
      [$tree_net getName] $setup $hold]
    if {[dict exists $last [$gate getName]]} {
      lassign [dict get $last [$gate getName]] before_net before_hold
      if {$hold < $before_hold} {
        move_tap $tap $before_net
        continue
      }
    }
    if {$hold >= $sram_hold_margin || $setup < 150.0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set source [$above getFirstOutput]
    if {$source ne "NULL"} {
      lassign [[$source getInst] getLocation] x y
      lassign [$gate getLocation] gate_x gate_y
      if {abs($x - $gate_x) + abs($y - $gate_y) > 160 * $dbu} {
        continue
      }
    }
    dict set last [$gate getName] [list $tree_net $hold]
    move_tap $tap $above
    lappend next $gate
  }
  set climbing $next
}
estimate_parasitics -placement
foreach gate $sram_gates {
  lassign [sram_input_slack $gate] setup hold
  set tap [dict get $taps [$gate getName]]
  puts [format "sram gate %s through %s on %s: setup %.1f ps, hold %.1f ps" [$gate getName] [$tap getName] \
    [[[$tap findITerm A] getNet] getName] $setup $hold]
}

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
# The divided trees are brought up to the core tree, which is left as built. Brought up in turn to a
# divided tree 5 ps later on the mean of both corners, core_clk came to 343 ps at SS on the estimates
# against its 350 ps insertion limit (run gates_03).
foreach clock {half_clk qtr_clk} {
  set root [$block findInst clkbuf_0_$clock]
  delay_clock [[[$root findITerm A] getNet] getName] $clock core_clk {slow fast} 0.0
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

# Chains stitched again in the order of the tree, so that a scan hop rarely needs hold repair. The
# scan-out gates move with the chains' ends, and the repair below buffers their longer wires.
restitch_scan_chains 8
estimate_parasitics -placement

repair_after_tree

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts_both.odb
