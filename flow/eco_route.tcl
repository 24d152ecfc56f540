source flow/settings.tcl
set build $::env(BUILD)

# The nets that the slow and fast passes left without wires, read from a database of their own, since the
# session's own database is the routed one.
set database [odb::dbDatabase_create]
odb::read_db $database $build/eco_repaired.odb
set names {}
foreach net [[[$database getChip] getBlock] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend names [$net getName]
  }
}
odb::dbDatabase_destroy $database
set file [open $build/eco.nets w]
puts $file [join $names "\n"]
close $file
puts "eco route: [llength $names] nets to route"

# Only those nets are routed, with every other net held as special wires (flow/eco_metal_route.tcl): the
# detailed router sweeps the whole die in each iteration however few nets are open, 33 minutes an
# iteration on release_07's database. A marker's held nets are routed again with the new ones
# (ECO_REPAIR_HELD), since here cells have grown and moved under the held wires.
if {[llength $names]} {
  set ::env(ECO_REPAIR_HELD) 1
  set ::env(ECO_DB_IN) $build/eco_repaired.odb
  set ::env(ECO_NETS) $build/eco.nets
  set ::env(ECO_DB_OUT) $build/eco_routed.odb
  set pipe [open "|openroad -no_init -exit flow/eco_metal_route.tcl 2>@1"]
  while {[gets $pipe line] >= 0} {
    puts $line
  }
  if {[catch {close $pipe}]} {
    utl::error FLW 43 "the route of the ECO stage's nets failed"
  }
  read_db $build/eco_routed.odb
} else {
  read_db $build/eco_repaired.odb
}
check_antennas
write_db $build/eco.odb

# timing at FF on the extracted wires
read_timing_one_corner fast
report_extracted $build/eco_fast.spef
