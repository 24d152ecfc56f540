# Design-rule check of the rerouted wires against every other wire, in the whole routed database. The
# routing session holds the other nets as special wires, and its router does not judge the end-of-line and
# corner rules of a held shape against a new one (run release_06), so those show only here.
set_thread_count 4
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set rerouted [dict create]
# keyed by the name as the checker's report gives it, without the escapes of a bus bit's name
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] "\n"] {
  dict set rerouted [string map {\\ {}} $name] $name
}

# one box for each rerouted wire, grown by 1 um, and boxes that overlap merged
set margin [expr {1 * [$block getDbUnitsPerMicron]}]
set boxes {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
dict for {- name} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 88 "$name is no net of [file tail $::env(ECO_DB)]"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set i 0} {$i < [llength $result]} {incr i} {
      lassign [lindex $result $i] a0 b0 a1 b1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lset result $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $box
    }
  }
  set boxes $result
}

# markers that name a rerouted net, from the checker's report: the layer, the box in um, the rule, the
# rerouted nets and every net of the marker
set out [open $::env(ECO_MARKERS) w]
set count 0
set index 0
foreach box $boxes {
  set report [file rootname $::env(ECO_MARKERS)]_$index.rpt
  drt::check_drc -box $box -output_file $report -marker_name eco_$index
  set rule ""
  set names {}
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^violation type: (.*\S)\s*$} $line -> rule]} {
      set names {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set names [lsort -unique [lmap source $sources {
        expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
      }]]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> \
        x0 y0 x1 y1 layer]} {
      set mine [lmap name $names {expr {[dict exists $rerouted $name] ? $name : [continue]}}]
      if {[llength $mine]} {
        puts $out [list $layer $x0 $y0 $x1 $y1 $rule $mine $names]
        incr count
      }
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 80 "$report: unparsed line: $line"
    }
  }
  incr index
}
close $out
puts "eco metal check: [llength $boxes] boxes, $count markers on rerouted nets"
