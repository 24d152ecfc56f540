set folder $::env(ECO_CASE_DIR)
file mkdir $folder
file copy -force $::env(ECO_CASE_DB_IN) $folder/routed.odb
read_db $folder/routed.odb
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]

# every shape on M3 or a via to it, in 1 um columns
set column 1000
set columns [dict create]
proc add_shape {name x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::column}]} {$i <= $x1 / $::column} {incr i} {
    dict lappend ::columns $i [list $name $x0 $y0 $x1 $y1]
  }
}
proc via_on_m3 {via} {
  return [expr {$::m3 in [list [$via getBottomLayer] [$via getTopLayer]]}]
}

set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![via_on_m3 $via]} {
          continue
        }
      } elseif {[$box getTechLayer] ne $m3} {
        continue
      }
      add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        if {![via_on_m3 $via]} {
          continue
        }
      } elseif {[$shape cget -layer] ne $m3} {
        continue
      }
      add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# The SRAMs block M3 over their whole outline.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_shape [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set spacing [$m3 getSpacing]
set width [$m3 getWidth]
set length 100

# The stub must have no other shape within the end-of-line reach along the track or the minimum spacing
# across it, so that the only rule it breaks against a routed wire is the one with the chosen net.
proc clear {name x0 y0 x1 y1} {
  set x0 [expr {$x0 - $::spacing}]
  set x1 [expr {$x1 + $::spacing}]
  set y0 [expr {$y0 - 2 * $::spacing}]
  set y1 [expr {$y1 + 2 * $::spacing}]
  for {set i [expr {$x0 / $::column}]} {$i <= $x1 / $::column} {incr i} {
    if {![dict exists $::columns $i]} {
      continue
    }
    foreach item [dict get $::columns $i] {
      lassign $item other a0 b0 a1 b1
      if {$other ne $name && $a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} {
        return 0
      }
    }
  }
  return 1
}

# The stub goes beside a segment at half the minimum spacing (side), or on its track past its upper end
# inside the end-of-line reach but beyond the minimum spacing (end), which only the end-of-line rule breaks.
set kind [expr {[info exists ::env(ECO_CASE_KIND)] ? $::env(ECO_CASE_KIND) : "side"}]
set end_gap [expr {round(0.025 * [$block getDbUnitsPerMicron])}]
proc candidates {x0 y0 x1 y1} {
  if {$::kind eq "end"} {
    return [list [list $x0 [expr {$y1 + $::end_gap}]]]
  }
  set bottom [expr {($y0 + $y1 - $::length) / 2}]
  return [list [list [expr {$x1 + $::spacing / 2}] $bottom] [list [expr {$x0 - $::spacing / 2 - $::width}] $bottom]]
}

# first rerouted signal net, in the list's order, with a vertical M3 segment that has room for the stub
set stub {}
foreach name [split [string trim [read [open $::env(ECO_CASE_NETS)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set segments {}
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia] && [$shape cget -layer] eq $m3 && [$box getDY] >= $length + 4 * $spacing} {
        lappend segments [list [$box getDY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach segment [lsort -integer -decreasing -index 0 [lsort -unique $segments]] {
    lassign $segment - x0 y0 x1 y1
    foreach corner [candidates $x0 $y0 $x1 $y1] {
      lassign $corner left bottom
      if {[clear $name $left $bottom [expr {$left + $width}] [expr {$bottom + $length}]]} {
        set stub [list $name $left $bottom [expr {$left + $width}] [expr {$bottom + $length}]]
        break
      }
    }
    if {[llength $stub]} {
      break
    }
  }
  if {[llength $stub]} {
    break
  }
}
if {![llength $stub]} {
  utl::error FLW 90 "no rerouted signal net of $::env(ECO_CASE_NETS) has a clear side on M3"
}

# stub on the ground net
lassign $stub name x0 y0 x1 y1
set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $ground $m3 $x0 $y0 $x1 $y1 NONE $odb::dbSBox_VERTICAL
set dbu [$block getDbUnitsPerMicron]
puts [format "eco check case: VSS stub on M3 at (%.3f, %.3f) - (%.3f, %.3f) um, %s of %s, minimum spacing %.3f um" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$kind eq "end" ? "[format %.3f [expr {$end_gap / double($dbu)}]] um past the end" : "[format %.3f [expr {$spacing / 2 / double($dbu)}]] um beside a segment"}] \
  $name [expr {$spacing / double($dbu)}]]

write_db $folder/planted.odb
set file [open $folder/planted.nets w]
puts $file $name
close $file
