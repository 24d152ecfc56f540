set_thread_count 8
suppress_message STA 1212

# asap7 views, slow corner for setup
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef}]
set sram_lef $platform/lef/fakeram_256x128.lef
set slow_libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*]
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib

# fast and typical corners, with the SRAM's single view. The 250407 SIMPLE RVT file is a second copy of
# the 211120 one and is left out.
set fast_libs [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_FF_nldm_2*.lib*] *_250407.*]
lappend fast_libs $platform/lib/NLDM/fakeram_256x128.lib
set typical_libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]
lappend typical_libs $platform/lib/NLDM/fakeram_256x128.lib

# the slow corner for setup and the fast one for hold, in one session
proc read_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# cells kept out of repair: the kit's narrow cells and delay cells, the clock gates and the flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# Spare cells for a metal-only change: the mix of one cluster, the farthest in um that a corner of a
# cluster's tile may lie from it, and the clusters that the outline is sized for. The kit has no MUX2, so
# AO22x1 with an inverter stands for one.
set spare_mix {
  TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R 2
}
set spare_reach 25
set spare_clusters 32

# placement and routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers {horizontal M4 vertical M5}
set routing_layers {M2 M3 M4 M5 M6 M7}

# Hold margins in ps at the fast corner ahead of routing, from the slack that detailed routing took from
# the global routes of run release_03 (make hold-loss, run hold_02): 16.9 ps at the 99th percentile of the
# register inputs within 40 ps of hold, and 35.3 ps at the SRAM inputs, whose clock pins end on M4 in the
# channels. The ECO stage mends the rest on the routed wires.
set hold_margin 17
set sram_hold_margin 36

# Setup margin in ps for the repairs after the tree: the specification's 70 ps at SS and 10 ps for the
# estimates. At 0, run release_03 signed off with 49.9 ps.
set setup_margin 80

# the kit's slew limit in ps (its cells' max_transition), which sign-off's electrical check applies
set slew_limit 320

# Longest wire in um that repair leaves unbuffered. At the platform's mean 32 ohm and 0.17 fF a um, 150 um
# of wire alone gives about 60 ps of Elmore delay, a quarter of the 320 ps slew limit after routing detours.
set max_wire_length 150

# share of each layer's tracks held back in global routing
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}

# reads an sdc, and stops on any warning, such as a pattern that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
    utl::error FLW 1 "$sdc does not read cleanly"
  }
}

# stops on an unconstrained endpoint, an unclocked register, a loop or a broken generated clock
proc check_constraints {} {
  # a forwarded clock's port is a clock source and takes no output delay
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [utl::redirectStringEnd]
  set faults {}
  foreach line [split $report "\n"] {
    if {[string match "  *" $line] && [string trim $line] ni $sources} {
      lappend faults [string trim $line]
    } elseif {[string match "Warning:*" $line] && ![string match "*unconstrained endpoints*" $line]} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    utl::error FLW 2 "the constraints leave [llength $faults] faults: [lrange $faults 0 9]"
  }
}

# stops on a macro that is unplaced, loose, outside the core, off the top edge or over another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 21 "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 22 "$name lies outside the core"
    }
    if {[$box yMax] != [$core yMax]} {
      utl::error FLW 23 "$name is not flush with the core's top edge"
    }
    foreach other $boxes {
      lassign $other x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::error FLW 24 "$name overlaps another macro"
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# With both corners loaded, a generated clock on a port takes the fast corner's latency at the slow corner
# too, so hold on the forwarded clocks' port paths would be repaired against a clock about 150 ps early.
# Those paths are left out of hold repair in such a session. The forwarded clocks are balanced by hand in
# the clock tree stage and timed one corner at a time by sign-off.
proc skip_forwarded_hold {} {
  set forwarded [get_clocks {half_clk_out qtr_clk_out}]
  set_false_path -hold -from $forwarded
  set_false_path -hold -to $forwarded
}

# the session of every stage after the tree: both corners, propagated clocks, and clock wires at M5's
# resistance, since the platform's 51 ohm/um is nearly three times what the upper layers give
proc read_timing_after_tree {} {
  read_corners
  set_dont_use $::dont_use
  set ::clock_tree_built 1
  read_constraints constraints/flow.sdc
  skip_forwarded_hold
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# the session of a pass with one corner loaded, as sign-off times it, so that the divided and forwarded
# clocks keep their own latency
proc read_timing_one_corner {corner} {
  foreach lib [dict get [list slow $::slow_libs fast $::fast_libs] $corner] {
    read_liberty $lib
  }
  set_dont_use $::dont_use
  set ::clock_tree_built 1
  read_constraints constraints/flow.sdc
  source $::platform/setRC.tcl
}

# Timing, slew and capacitance on the extracted wires of a routed database, with sign-off's extraction
# rules. extract_parasitics rewrites every wire in the database in driver order and drops the router's
# patch shapes, and a detailed route over such wires broke thousands of nets (run eco_01). Each wire is
# kept as its net's global wire during extraction and put back afterwards.
proc report_extracted {spef} {
  set nets [[ord::get_db_block] getNets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach net $nets {
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net] append $copy
      odb::dbWire_destroy $copy
    }
  }
  read_spef $spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# signal nets with two pins or more and no wire, which the next routing session must route
proc open_nets {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  return $open
}

# Registers hung on a branch net of a tree, far from its buffer, move below the nearest leaf buffer of the
# same net, and the changed nets lose their wires. The tree builder left a divider flop of the clock unit on
# a branch 82 um long, whose clock slew at TT was 63 ps against 60 (run signoff_02); below the leaf its
# latency matches its neighbours'. Returns the moved registers.
proc move_branch_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
      puts [format "branch sink: %s from %s to %s, %.1f um from the leaf" [[$iterm getInst] getName] [$net getName] \
        [$leaf_net getName] [expr {double($best) / $dbu}]]
    }
  }
  return $moved
}

# The two repairs ahead of routing (flow/hold.tcl) mend hold with the kit's delay cells (HB1xp67 to
# HB4xp67), which the dont_use pattern *xp* bars along with the narrow cells. After the tree of run hold_01,
# 3,994 HB4xp67 mended the 3,724 endpoints for which 6,342 BUFx2 had been needed. They are freed for this
# repair alone, so that no other repair takes such a slow cell. The ECO passes repair with buffers.
proc repair_hold {} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $delay_cells
}

# Slew, capacitance and fanout first, then setup. Hold is left to a session with the fast corner alone
# (flow/hold.tcl), since with both corners loaded the fast corner's hold is not the one sign-off reads.
# The design repair keeps the placement's margins of 20%: the tree stage's gate clones spread an enable
# net over 105 um behind one AND4x1, which passed here with no margin and read 322 ps of slew at SS in
# sign-off's extraction against the 320 ps limit (run release_04).
proc repair_after_tree {} {
  repair_design -max_wire_length $::max_wire_length -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
}

# largest fanout and longest bounding box among signal nets, clock nets aside
proc report_net_extremes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fanouts {}
  set lengths {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set clocked 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
      if {[$iterm isClocked]} {
        set clocked 1
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {$clocked || [llength $xs] < 2} {
      continue
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lappend fanouts [list $loads [$net getName]]
    lappend lengths [list $length [$net getName]]
  }
  foreach {label list} [list "largest fanout" $fanouts "longest net (half perimeter, um)" $lengths] {
    set top [lrange [lsort -real -decreasing -index 0 $list] 0 2]
    puts "$label: [join [lmap item $top {format "%s %.1f" [lindex $item 1] [lindex $item 0]}] {, }]"
  }
}
