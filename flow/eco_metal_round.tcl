source flow/settings.tcl
set_thread_count 4
set scratch $::env(ECO_ROUND_SCRATCH)

set stage_start [clock milliseconds]
set step_start $stage_start
proc step_done {name} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  puts [format "eco metal route, %s nets: %-28s %7.1f s" $::env(ECO_ROUND) $name $seconds]
  set ::step_start $now
}

# The round's nets, checked by flow/eco_metal_route.tcl, and the nets of a later round. Those lose their
# wires here too and are neither routed nor held, so that nets moved to clear a clock net's path do not
# block it.
set file [open $::env(ECO_ROUND_NETS)]
set routed_names [split [string trim [read $file]] "\n"]
close $file
set file [open $::env(ECO_ROUND_WAITING)]
set waiting_names [split [string trim [read $file]] "\n"]
close $file
set routed [dict create]
foreach name $routed_names {
  dict set routed $name 1
}
set waiting [dict create]
foreach name $waiting_names {
  dict set waiting $name 1
}

# The patched database stays apart from the routing session and takes only the new wires, so that its
# other wires and the state that a DEF does not carry (dont_touch, guides, properties) stay as read.
set patched [odb::dbDatabase_create]
odb::read_db $patched $::env(ECO_ROUND_IN)
set patched_block [[$patched getChip] getBlock]
set patched_tech [$patched getTech]

proc dont_touch_cells {block} {
  lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}
}
set kept_cells [dont_touch_cells $patched_block]
step_done "read patched database"

odb::write_def $patched_block $scratch.def
step_done "write DEF"

# Routing session from the DEF, since the router crashes on held nets made special in a database read
# from an .odb.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $scratch.def
set block [ord::get_db_block]
puts [format "eco metal route, %s nets: the DEF carried dont_touch on %d of %d cells" $::env(ECO_ROUND) \
  [llength [dont_touch_cells $block]] [llength $kept_cells]]
step_done "read DEF"

# A held rectangle goes to the router as a path along its long side, whose width must be even. An odd
# one is drawn as two boxes one unit apart, whose union is the rectangle. Every shape type but NONE
# gives truncated ends, so the boxes are not extended.
proc hold_rect {swire layer x1 y1 x2 y2} {
  set horizontal [expr {$y2 - $y1 <= $x2 - $x1}]
  set width [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
  set direction [expr {$horizontal ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
  if {$width % 2 == 0} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
  } elseif {$horizontal} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] COREWIRE $direction
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 COREWIRE $direction
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE $direction
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE $direction
  }
}

# held nets special, with their shapes as special wires; the round's and the waiting nets lose their wires
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set name [$net getName]
  if {[dict exists $routed $name] || [dict exists $waiting $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[dict exists $routed $name]} {
      continue
    }
  } elseif {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set point [$shape cget -point]
          odb::dbSBox_create $swire $via [$point x] [$point y] COREWIRE
        } else {
          hold_rect $swire [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
puts "eco metal route, $::env(ECO_ROUND) nets: $held nets held as special wires, [llength $routed_names] to route"
step_done "hold nets"

# The routed wires go into the patched database by decoding each one and encoding it again there, with
# layers, vias, rules and pins found by name.
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}
proc patched_rule {rule} {
  set ndr_name [[$rule getNonDefaultRule] getName]
  set ndr [$::patched_block findNonDefaultRule $ndr_name]
  if {$ndr eq "NULL"} {
    set ndr [$::patched_tech findNonDefaultRule $ndr_name]
  }
  return [$ndr getLayerRule [$::patched_tech findLayer [[$rule getLayer] getName]]]
}
proc copy_wire {source target} {
  set decoder $::decoder
  set encoder $::encoder
  set ids [dict create]
  set junction ""
  $decoder begin $source
  $encoder begin $target
  while {[set op [dict get $::opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $op {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$::patched_tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set from [expr {$op eq "PATH" ? "" : [dict get $ids [$decoder getJunctionValue]]}]
        set rule {}
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule [patched_rule [$decoder getRule]]
        }
        if {$op eq "PATH"} {
          $encoder newPath $layer $type {*}$rule
        } elseif {$op eq "JUNCTION"} {
          # the decoder gives the junction's own point next, which starts the branch
          set junction $from
          set branch [list $type {*}$rule]
        } elseif {$op eq "SHORT"} {
          $encoder newPathShort $from $layer $type {*}$rule
        } else {
          $encoder newPathVirtualWire $from $layer $type {*}$rule
        }
      }
      POINT - POINT_EXT {
        if {$junction ne ""} {
          if {$op eq "POINT"} {
            $encoder newPath $junction {*}$branch
          } else {
            $encoder newPathExt $junction [lindex [$decoder getPoint_ext] 2] {*}$branch
          }
          dict set ids [$decoder getJunctionId] $junction
          set junction ""
        } elseif {$op eq "POINT"} {
          dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
        } else {
          # The binding has no conversion for a point's property, so a third number is the extension.
          dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
        }
      }
      VIA {
        set via [$::patched_block findVia [[$decoder getVia] getName]]
        dict set ids [$decoder getJunctionId] [$encoder addVia $via]
      }
      TECH_VIA {
        set via [$::patched_tech findVia [[$decoder getTechVia] getName]]
        dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      RECT {
        # The deltas are the four data words from the op on, which the binding of getRect cannot return.
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$source getData [expr {$index + $offset}]}]
      }
      ITERM {
        set iterm [$decoder getITerm]
        set inst [$::patched_block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$::patched_block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        utl::error FLW 53 "[[$source getNet] getName]: unexpected $op in the routed wire"
      }
    }
  }
  $encoder end
}

# wire shapes of a net, for the comparison of the copy
proc wire_shapes {wire} {
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set point [$shape cget -point]
        lappend shapes [list [$via getName] [$point x] [$point y]]
      } else {
        lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# A repair round keeps its nets out of the boxes where the whole-database check found a rule broken
# against a held wire, on the layer of each box.
if {[info exists ::env(ECO_ROUND_BLOCKAGES)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach line [split [string trim [read [open $::env(ECO_ROUND_BLOCKAGES)]]] "\n"] {
    lassign $line layer x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  step_done "blockages"
}

# routes of the listed nets alone
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_report_file ${scratch}_congestion.rpt -verbose
step_done "global route"

utl::teeStringBegin
detailed_route -output_drc ${scratch}_drc.rpt -verbose 1
set log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  utl::error FLW 57 "the detailed route gave no violation count"
}
set violations [lindex $counts end]
step_done "detailed route"

# The kit's technology LEF has no antenna rule, so the check finds nothing to judge. The listed nets are
# the only regular nets here.
check_antennas -report_file ${scratch}_antenna.rpt
step_done "antenna check"

foreach name $routed_names {
  set source [[$block findNet $name] getWire]
  set net [$patched_block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if {$source eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 54 "$name was not routed"
    }
    continue
  }
  copy_wire $source [odb::dbWire_create $net]
  if {[wire_shapes $source] ne [wire_shapes [$net getWire]]} {
    utl::error FLW 55 "$name: the copied wire differs from the routed one"
  }
  foreach guide [[$block findNet $name] getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$patched_tech findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $net [$patched_tech findLayer [[$guide getLayer] getName]] $via_layer [$guide getBox] \
      [$guide isCongested]
  }
}
step_done "copy wires"

if {[dont_touch_cells $patched_block] ne $kept_cells} {
  utl::error FLW 56 "dont_touch changed on the patched database"
}
odb::write_db $patched $::env(ECO_ROUND_OUT)
step_done "write database"
puts [format "eco metal route, %s nets: %d nets routed in %.1f s, %d violations after detailed routing" \
  $::env(ECO_ROUND) [llength $routed_names] [expr {([clock milliseconds] - $stage_start) / 1000.0}] $violations]
