source flow/settings.tcl
set build $::env(BUILD)
set corner $::env(CORNER)

# One corner a session, as sign-off times it, so that the forwarded clocks keep their own latency and
# their port paths get hold repair too. The slow pass also repairs setup. The fast pass starts from the
# slow pass's repaired database, whose changed nets have no wires yet and are timed without parasitics,
# and flow/eco_route.tcl then routes the nets that either pass changed, once.
set start [dict get {slow route fast eco_slow_repaired} $corner]
set finish [dict get {slow eco_slow fast eco} $corner]
read_db $build/$start.odb

# A net named after an instance reads back from SPEF as a pin of that instance, which leaves the net
# unannotated (STA-1652, the tree stage's clone nets in run release_04). The stages name their nets apart
# from their cells, and a database that breaks the rule stops here.
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] {expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}}]
if {[llength $clashes]} {
  utl::error FLW 40 "[llength $clashes] nets share an instance's name: [lrange $clashes 0 9]"
}

read_timing_one_corner $corner
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# timing on the routed wires
report_extracted $build/${start}_$corner.spef
set block [ord::get_db_block]

# The resizer reports each cell that it swaps or adds to the global router, which must hold the design's
# nets first: without this, the first move of repair_timing on release_07's routed database stopped the
# session with signal 11 in GlobalRouter::addDirtyNet. The incremental state is not ended, since
# eco_route.tcl routes the changed nets in a session of its own.
global_route -start_incremental

# Slew and capacitance are judged on the extracted wires, which repair_design does not use for a net it
# has not changed (EST-0027), so the failing nets are mended here first. repair_design then works on
# placement estimates with a margin of 10%, and timing repair on the extracted wires again.
# A pin within 10% of the kit's 320 ps slew limit counts as failing, since sign-off's extraction read an
# enable net 0.8% over the limit where this stage's read it under (run release_04).
proc electrical_nets {} {
  set_max_transition [expr {0.9 * $::slew_limit}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set_max_transition $::slew_limit [current_design]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $nets $net] || $name ni [dict get $nets $net]} {
        dict lappend nets $net $name
      }
    }
  }
  return $nets
}

# cells and net pins before the repairs
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# A net that fails at its driver gets the next larger drive. One that fails only at its loads is set by
# its wire, which a larger driver barely helps (2 ps in run eco_03), so a buffer halfway to the failing
# loads takes them over.
set dbu [$block getDbUnitsPerMicron]
dict for {net_name failing} [electrical_nets] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {"[$inst getName]/[[$driver getMTerm] getName]" ni $failing} {
    set load_x 0.0
    set load_y 0.0
    foreach name $failing {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
      set load_x [expr {$load_x + $pin_x / double([llength $failing])}]
      set load_y [expr {$load_y + $pin_y / double([llength $failing])}]
    }
    lassign [$driver getAvgXY] found x y
    set x [expr {($x + $load_x) / 2}]
    set y [expr {($y + $load_y) / 2}]
    insert_buffer -load_pins [get_pins $failing] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_split -net_name eco_split_net
    puts "eco $corner: $net_name split ahead of [llength $failing] loads"
    continue
  }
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
    puts "eco $corner: [$inst getName] ($master) has no larger drive"
  } else {
    puts "eco $corner: [$inst getName] from $master to $bigger"
    $inst swapMaster [[ord::get_db] findMaster $bigger]
  }
}

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_spef $build/${start}_$corner.spef
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
# Buffers rather than delay cells here, since no setup repair follows the fast pass. At SS a delay cell
# adds 90 to 170 ps, where a buffer adds about a third of that for the last picoseconds of hold.
repair_timing -hold -hold_margin $hold_margin

# unchanged cells locked, so that legalization moves only new and resized ones
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# The wires go from every net on a new or resized cell, and from every net whose pins changed, such as
# the input net of a removed buffer. The other nets keep their wires and are not routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set ids [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  set touched [expr {![dict exists $pins $name] || [dict get $pins $name] ne $ids}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco $corner: [dict size $changed] cells added or resized, wires taken off $rerouted nets, [open_nets] nets to route"

# The routing runs in a session of its own. Global routing in the session of the repairs, whose estimates
# had restored the stored guides, ended in congestion after 615 hold buffers (run eco_04).
write_db $build/${finish}_repaired.odb
