read_db $::env(DETOUR_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set stages [expr {[info exists ::env(DETOUR_STAGES)] ? $::env(DETOUR_STAGES) : 3}]

# leaf buffers of the half_clk tree
set gate [$block findInst u_clocks.u_half_gate.u_icg]
set nets [list [[$gate findITerm GCLK] getNet]]
set leaves {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$instance getMaster] getName]]} {
      continue
    }
    set output [[$instance findITerm Y] getNet]
    set sinks 0
    set others 0
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        incr sinks
      } else {
        incr others
      }
    }
    if {$others} {
      lappend nets $output
    } elseif {$sinks >= 2} {
      lappend leaves [list $sinks [$instance getName]]
    }
  }
}
if {![llength $leaves]} {
  error "no leaf buffer below u_clocks.u_half_gate.u_icg"
}
lassign [lindex [lsort -index 0 -integer [lsort -index 1 $leaves]] 0] sinks name
set buffer [$block findInst $name]
set parent [[$buffer findITerm A] getNet]
set leaf [[$buffer findITerm Y] getNet]
lassign [$buffer getLocation] x y
puts "detour on leaf net [$leaf getName] ($sinks registers), in place of $name"

proc add_cell {master name} {
  global db block x y
  set instance [odb::dbInst_create $block [$db findMaster $master] $name]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  return $instance
}

# The leaf buffer gives way to an and-or select that passes the parent net while scan_mode is low and a delay
# chain from the same net while it is high, so functional arrivals barely move and only shift sees the detour.
foreach object [list $buffer $parent $leaf] {
  $object setDoNotTouch 0
}
[$buffer findITerm A] disconnect
[$buffer findITerm Y] disconnect
odb::dbInst_destroy $buffer
set select [add_cell AO22x2_ASAP7_75t_R shift_detour_select]
[$select findITerm A1] connect $parent
[$select findITerm Y] connect $leaf

# select terms
set scan_mode [[$block findBTerm scan_mode] getNet]
set inverter [add_cell INVx1_ASAP7_75t_R shift_detour_mode_n]
set mode_low [odb::dbNet_create $block shift_detour_mode_n]
[$inverter findITerm A] connect $scan_mode
[$inverter findITerm Y] connect $mode_low
[$select findITerm A2] connect $mode_low
[$select findITerm B2] connect $scan_mode

# delay chain
set previous $parent
for {set stage 1} {$stage <= $stages} {incr stage} {
  set delay [add_cell HB4xp67_ASAP7_75t_R shift_detour_delay_$stage]
  set next [odb::dbNet_create $block shift_detour_delay_$stage]
  [$delay findITerm A] connect $previous
  [$delay findITerm Y] connect $next
  set previous $next
}
[$select findITerm B1] connect $previous

write_db $::env(DETOUR_OUT)
