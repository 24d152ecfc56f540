source flow/settings.tcl
set build $::env(BUILD)
# the nets that the slow and fast passes changed, routed once, then timed at FF
set corner fast
read_db $build/eco_repaired.odb
read_timing_one_corner $corner

# Fresh guides for the nets without wires, and a detailed route of those, since the router keeps the
# wires that it finds in the database. Global routing counts those wires against the tracks, so the
# layer adjustments of the routing stage are left off: with both, 615 hold buffers of run eco_04
# overflowed 373 edges. Global routing is not held incremental around the repairs, since started ahead
# of them it stopped repair_timing with GRT-0703.
# A pass that changed nothing leaves no net open and is not routed again: the detailed route of such a
# pass (slow corner, run eco_05) swept the whole die for 9.5 minutes and found nothing to do.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {[open_nets] > 0} {
  # Where the kept wires fill the channels between the SRAMs, the new nets' guides overflow a few edges
  # even so, and 50 extra iterations left all 373 overflows of run eco_04 in place. Detailed routing moves
  # the neighbouring wires there, so the guides are taken as they are after a few iterations.
  global_route -congestion_report_file $build/eco_congestion.rpt -verbose -allow_congestion -congestion_iterations 5
  # The router can stop on a pin without an access point on a net that the pass did not touch (DRT-1231 at
  # a skid-buffer flop's SE pin in the slow pass of run release_04). That net loses its wires too, and
  # the route starts again.
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
      error $message
    }
    set net [[[[ord::get_db_block] findInst $name] findITerm $pin] getNet]
    puts "eco $corner: no access point at $name/$pin, [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  puts "eco $corner: no net to route"
}
check_antennas
write_db $build/eco.odb

# timing at FF on the extracted wires
report_extracted $build/eco_$corner.spef
