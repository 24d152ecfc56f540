set stage_start [clock milliseconds]
set scratch [file rootname $::env(ECO_DB_OUT)]_scratch

# nets to route, one name a line
set names {}
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] "\n"] {
  set name [string trim [regsub {#.*} $line {}]]
  if {$name ne ""} {
    lappend names $name
  }
}
close $file
if {![llength $names]} {
  utl::error FLW 50 "$::env(ECO_NETS) names no net"
}

# Clock nets are routed in a round of their own ahead of the signal nets, which are then held with every
# other net and cannot take a clock net's short path. The detailed router cannot route a second time in
# one session (DRT-0218 on every net of the second round), so each round runs in a session of its own.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(ECO_DB_IN)
set block [[$database getChip] getBlock]
set rounds [dict create clock {} signal {}]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 51 "$name is no net of [file tail $::env(ECO_DB_IN)]"
  }
  if {[$net isSpecial]} {
    utl::error FLW 52 "$name is a special net"
  }
  dict lappend rounds [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}] $name
}
odb::dbDatabase_destroy $database
set rounds [dict filter $rounds script {round round_names} {llength $round_names}]

# one round in a session of its own, from input to output
proc route_round {round round_names later input output} {
  foreach {suffix list} [list nets $round_names waiting $later] {
    set file [open ${::scratch}_${round}_$suffix.txt w]
    puts $file [join $list "\n"]
    close $file
  }
  set ::env(ECO_ROUND) $round
  set ::env(ECO_ROUND_IN) $input
  set ::env(ECO_ROUND_NETS) ${::scratch}_${round}_nets.txt
  set ::env(ECO_ROUND_WAITING) ${::scratch}_${round}_waiting.txt
  set ::env(ECO_ROUND_OUT) $output
  set ::env(ECO_ROUND_SCRATCH) ${::scratch}_$round
  set count ""
  set pipe [open "|openroad -no_init -exit flow/eco_metal_round.tcl 2>@1"]
  while {[gets $pipe line] >= 0} {
    puts $line
    regexp {(\d+) violations after detailed routing} $line -> count
  }
  if {[catch {close $pipe}] || $count eq ""} {
    utl::error FLW 59 "the round of the $round nets failed"
  }
  return $count
}

set input $::env(ECO_DB_IN)
set violations 0
set later $names
dict for {round round_names} $rounds {
  set later [lmap name $later {expr {$name in $round_names ? [continue] : $name}}]
  set output ${scratch}_$round.odb
  incr violations [route_round $round $round_names $later $input $output]
  set input $output
}

# Supply nets, and the database's name of each net by the name that the checker's report gives, which
# drops the escapes of a bus bit's name.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(ECO_DB_IN)
set special [dict create]
set named [dict create]
foreach net [[[$database getChip] getBlock] getNets] {
  if {[$net isSpecial]} {
    dict set special [$net getName] 1
  }
  dict set named [string map {\\ {}} [$net getName]] [$net getName]
}
odb::dbDatabase_destroy $database

# The whole database is checked around the new wires, and a net that breaks a rule against a held wire is
# routed again, with every other wire held and the marker's box blocked on its layer. Each repair round
# keeps the boxes of the rounds before it.
set blockages ${scratch}_blockages.txt
close [open $blockages w]
set checked $names
set checked_file ${scratch}_checked.nets
for {set repair 1} {1} {incr repair} {
  # every net routed so far
  set file [open $checked_file w]
  puts $file [join [lsort -unique $checked] "\n"]
  close $file
  set ::env(ECO_NETS) $checked_file
  set ::env(ECO_DB) $input
  set ::env(ECO_MARKERS) ${scratch}_markers_$repair.txt
  if {[catch {exec openroad -no_init -exit flow/eco_metal_check.tcl 2>@1} log]} {
    puts $log
    utl::error FLW 81 "the check of the routed wires failed"
  }
  puts [lindex [split [string trim $log] "\n"] end]
  set markers [split [string trim [read [open $::env(ECO_MARKERS)]]] "\n"]
  if {![llength $markers]} {
    break
  }
  if {$repair > 3} {
    utl::error FLW 82 "[llength $markers] markers on rerouted nets after three repair rounds, in $::env(ECO_MARKERS)"
  }
  set repaired {}
  set file [open $blockages a]
  foreach marker $markers {
    lassign $marker layer x0 y0 x1 y1 rule mine marker_nets
    lappend repaired {*}[lmap name $mine {dict get $named $name}]
    # With ECO_REPAIR_HELD, the held nets of a marker are routed again too, for a database whose cells have
    # grown or moved under the held wires, and the router then judges the rule between them: the marker's
    # box is blocked only where a supply net, which stays held, takes part.
    if {[info exists ::env(ECO_REPAIR_HELD)]} {
      set supply 0
      foreach name $marker_nets {
        set name [dict get $named $name]
        if {[dict exists $special $name]} {
          set supply 1
        } else {
          lappend repaired $name
        }
      }
      if {!$supply} {
        continue
      }
    }
    puts $file [list $layer [expr {$x0 - 0.05}] [expr {$y0 - 0.05}] [expr {$x1 + 0.05}] [expr {$y1 + 0.05}]]
  }
  close $file
  set repaired [lsort -unique $repaired]
  lappend checked {*}$repaired
  puts "eco metal route: repair $repair of [llength $repaired] nets: $repaired"
  set ::env(ECO_ROUND_BLOCKAGES) $blockages
  set output ${scratch}_repair_$repair.odb
  # the wires of this round stand, and the next check finds what an earlier round's router left
  set violations [route_round repair_$repair $repaired {} $input $output]
  unset ::env(ECO_ROUND_BLOCKAGES)
  set input $output
}
file copy -force $input $::env(ECO_DB_OUT)

puts [format "eco metal route: %d nets routed in %.1f s, %d violations after detailed routing" [llength $names] \
  [expr {([clock milliseconds] - $stage_start) / 1000.0}] $violations]
# The database is written first, so that a route with violations can be looked at.
if {$violations > 0} {
  utl::error FLW 58 "$violations violations after detailed routing, in ${scratch}_*_drc.rpt"
}
