# Release 1.3 in metal on release 1.2's final database: LINE_ERRORS clears on any access, a per-head
# OVERFLOW flag in bit 16, and ID 0x53545302. Only spare cells and ties are rewired, with the base netlist's
# own nets as inputs; no cell is added, moved or resized. The patch leaves the changed nets unrouted, and
# writes their names for the routing step.
set base $::env(ECO_BASE)
set patched $::env(ECO_PATCHED)
set nets_file $::env(ECO_NETS)
read_db $base
set block [ord::get_db_block]

set changed_nets [dict create]
set used_spares {}

proc changed {net} {
  dict set ::changed_nets [$net getName] 1
}

# A net of the base netlist, held to the master of its driver, since the cones below are written against
# release 1.2's netlist and a different base must stop the patch.
proc base_net {name master} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 70 "base net $name is missing"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
    utl::error FLW 71 "base net $name is not driven by a $master"
  }
  return $net
}

proc base_inst {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 72 "base cell $name is missing or not a $master"
  }
  return $inst
}

# the centre of a cell, or a point given in database units
proc centre {inst} {
  if {[llength $inst] == 2} {
    return $inst
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the unused spare of a master nearest to a point, with its distance, or nothing
proc nearest_free {master x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [$inst getName] in $::used_spares} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# the unused spare of a master nearest to an anchor cell, taken out of the spare set
proc take_spare {master anchor} {
  set best [nearest_free $master {*}[centre $anchor]]
  if {$best eq ""} {
    utl::error FLW 73 "no spare $master is left"
  }
  set inst [lindex $best 0]
  lappend ::used_spares [$inst getName]
  $inst setDoNotTouch 0
  return $inst
}

proc cluster_tie {inst level} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return [$::block findNet spare_${cluster}_$level]
}

# Moves a pin to a net. The names high and low stand for the cell's own cluster ties.
proc rewire {inst pin net} {
  if {$net in {high low}} {
    set net [cluster_tie $inst $net]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    $old setDoNotTouch 0
    changed $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  changed $net
}

# a spare gate on the given inputs, driving a new net of the given name
proc gate {name master anchor inputs {output Y}} {
  set inst [take_spare ${master}_ASAP7_75t_R $anchor]
  foreach {pin net} $inputs {
    rewire $inst $pin $net
  }
  set net [odb::dbNet_create $::block eco_$name]
  [$inst findITerm $output] connect $net
  changed $net
  puts [format "%-22s %-28s %s" eco_$name [$inst getName] [[$inst getMaster] getName]]
  return $net
}

# A two-input NOR from a NOR2 or, once a cluster's NOR2s are gone, from an OAI21 with its B input high.
proc nor2 {name anchor a b} {
  lassign [centre $anchor] x y
  set nor [nearest_free NOR2x1_ASAP7_75t_R $x $y]
  set oai [nearest_free OAI21x1_ASAP7_75t_R $x $y]
  if {$nor ne "" && ($oai eq "" || [lindex $nor 1] <= [lindex $oai 1])} {
    return [gate $name NOR2x1 $anchor [list A $a B $b]]
  }
  return [gate $name OAI21x1 $anchor [list A1 $a A2 $b B high]]
}

puts [format "%-22s %-28s %s" net spare master]

# access decode, east end of the register unit, beside the count clears
set not_e [base_net net6933 BUFx2_ASAP7_75t_L]
set not_head_space [base_net net6939 BUFx2_ASAP7_75t_L]
set access [base_net net7377 BUFx2_ASAP7_75t_L]
set keep_roots [lmap name {_66370_ _67045_ _68025_ _68777_} {base_inst $name OA21x2_ASAP7_75t_R}]
set east [lindex $keep_roots 0]

set e_head_space [nor2 e_head_space $east $not_e $not_head_space]
set not_access_e [gate not_access_e NAND2x1 $east [list A $e_head_space B $access]]

# Count clears. Each head's clear was its write decode and offset 0xE. The keep term of the count,
# (A1 | A2) & !qtr_rst, now takes the access decode without write on A1 and the head's own decode on A2,
# from the buffered copies that lie beside each gate.
set head_decodes [list [base_net _33425_ NAND2x1_ASAP7_75t_R] [base_net net11461 BUFx12f_ASAP7_75t_R] \
  [base_net net7764 BUFx2_ASAP7_75t_L] [base_net net7780 BUFx2_ASAP7_75t_L]]
foreach root $keep_roots decode $head_decodes {
  rewire $root A1 $not_access_e
  rewire $root A2 $decode
}

# ID 0x53545302: the address-0 decode clears read-data bit 0 and sets bit 1. Each bit's term is
# access & !value, made here and carried west by its buffer.
set not_global [base_net _33400_ NAND2x1_ASAP7_75t_R]
set not_offset_0 [base_net _33402_ NAND2x1_ASAP7_75t_R]
set id_select [nor2 id_select $east $not_global $not_offset_0]
set bit0_term [base_net _34661_ OA21x2_ASAP7_75t_R]
set bit1_term [base_net _34624_ OA21x2_ASAP7_75t_R]
set bit0_buffer [base_inst place5673 BUFx3_ASAP7_75t_L]
set bit1_buffer [base_inst place5674 BUFx3_ASAP7_75t_L]
set id_bit0 [gate id_bit0 AO22x1 $bit0_buffer [list A1 $bit0_term A2 high B1 $access B2 $id_select]]
set id_bit1 [gate id_bit1 AO22x1 $bit1_buffer [list A1 $bit1_term A2 $not_global B1 $bit1_term B2 $not_offset_0]]
rewire $bit0_buffer A $id_bit0
rewire $bit1_buffer A $id_bit1

# Per head, west end beside the counts: keep and !keep of the count, line_error (one polarity or the
# other), the saturation term, the head decode and bit 0's D net.
set not_reset [base_net net8238 BUFx2_ASAP7_75t_L]
# The keep nets run 120 um from the east end with 16 loads each, and a branch to a spare cluster broke the
# slew limit at SS, so the cones below take the count's !keep from its inverter at the west end instead.
set heads {
  0 {not_keep _41962_ not_error _11619_ all_ones {_35124_ not} decode net7359}
  1 {not_keep _41948_ error _35552_ all_ones {_35550_ _35551_} decode net7362}
  2 {not_keep _36315_ not_error net8241 all_ones {_36283_ not} decode net7779}
  3 {not_keep _36784_ not_error net12624 error _36752_ all_ones {_36747_ _36750_} decode net7782}
}
set flags {}
set selects {}
dict for {head terms} $heads {
  set count_0 [$block findInst [format {u_regs.line_errors\[%d\]$_SDFFE_PP0P_} [expr {16 * $head}]]]
  if {$count_0 eq "NULL"} {
    utl::error FLW 76 "head $head: the count flop of bit 0 is missing"
  }
  set not_keep [$block findNet [dict get $terms not_keep]]
  set decode [$block findNet [dict get $terms decode]]
  foreach net [list $not_keep $decode] {
    if {$net eq "NULL"} {
      utl::error FLW 74 "head $head: a base net is missing"
    }
  }

  # set term: a line error that finds the count at 0xFFFF
  lassign [dict get $terms all_ones] first second
  if {$second eq "not"} {
    set not_error [$block findNet [dict get $terms not_error]]
    set overflow_event [nor2 overflow_event_$head $count_0 [$block findNet $first] $not_error]
    set not_overflow_event [gate not_overflow_event_$head INVx1 $count_0 [list A $overflow_event]]
  } else {
    set all_ones [nor2 all_ones_$head $count_0 [$block findNet $first] [$block findNet $second]]
    set not_overflow_event [gate not_overflow_event_$head NAND2x1 $count_0 \
      [list A $all_ones B [$block findNet [dict get $terms error]]]]
  }

  # OVERFLOW, set by the event and held until the clear: D = keep & (flag | event)
  set flop [take_spare SDFHx1_ASAP7_75t_R $count_0]
  set flag [odb::dbNet_create $block eco_overflow_$head]
  [$flop findITerm QN] connect $flag
  changed $flag
  set flag_d [gate overflow_next_$head AOI21x1 $count_0 [list A1 $flag A2 $not_overflow_event B $not_keep]]
  rewire $flop D $flag_d
  puts [format "%-22s %-28s %s" eco_overflow_$head [$flop getName] [[$flop getMaster] getName]]
  lappend flags $head $flop

  # bit 0 takes line_error in the cycle of a clear outside reset: !keep & line_error & !qtr_rst
  if {[dict exists $terms error]} {
    set restart [gate restart_$head AO22x1 $count_0 [list A1 $not_keep A2 [$block findNet [dict get $terms error]] \
      B1 low B2 low]]
  } else {
    set keep [gate keep_$head INVx1 $count_0 [list A $not_keep]]
    set restart [nor2 restart_$head $count_0 $keep [$block findNet [dict get $terms not_error]]]
  }
  set bit_0 [[$count_0 findITerm D] getNet]
  set bit_0_next [gate count_bit0_$head AO22x1 $count_0 [list A1 $restart A2 $not_reset B1 $bit_0 B2 high]]
  rewire $count_0 D $bit_0_next

  # the flag of the addressed head, for read-data bit 16 (the flag's QN is !OVERFLOW)
  lappend selects [nor2 overflow_select_$head $count_0 $flag $decode]
}

# Read-data bit 16: its term is access & !value, so it is cleared where an access to LINE_ERRORS finds the
# addressed head's flag set.
set bit16_gate [base_inst _65007_ AOI21x1_ASAP7_75t_R]
set bit16_term [base_net net5686 BUFx3_ASAP7_75t_L]
lassign $selects select_0 select_1 select_2 select_3

# The access decode crosses the band to the west end, about 140 um, through two repeaters at a third and two
# thirds of the way.
lassign [centre [[$not_access_e getFirstOutput] getInst]] from_x from_y
lassign [centre $bit16_gate] to_x to_y
set not_access_e_west $not_access_e
foreach step {1 2} {
  set point [list [expr {$from_x + $step * ($to_x - $from_x) / 3}] [expr {$from_y + $step * ($to_y - $from_y) / 3}]]
  set not_access_e_west [gate not_access_e_west_$step BUFx2 $point [list A $not_access_e_west]]
}
set selected_01 [gate overflow_selected_01 AO22x1 $bit16_gate [list A1 $select_0 A2 high B1 $select_1 B2 high]]
set selected_23 [gate overflow_selected_23 AO22x1 $bit16_gate [list A1 $select_2 A2 high B1 $select_3 B2 high]]
set not_selected [nor2 overflow_not_selected $bit16_gate $selected_01 $selected_23]
set bit16_next [gate read_bit16 AO22x1 $bit16_gate \
  [list A1 $bit16_term A2 $not_access_e_west B1 $bit16_term B2 $not_selected]]
rewire $bit16_gate B $bit16_next

# Each flag flop is clocked from the nearest qtr_clk leaf net of the register unit that no other flag has
# taken, so that no leaf buffer takes more than one new sink, and joins the scan chain of that leaf: its scan
# input from the nearest flop on the leaf, its output to that flop's successor, and that flop's scan enable.
proc register_unit_leaves {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_qtr_clk_regs [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match u_regs.* [[$iterm getInst] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

set leaves [register_unit_leaves]
set taken {}
dict for {head flop} $flags {
  lassign [centre $flop] x y
  set best ""
  foreach leaf $leaves {
    if {[$leaf getName] in $taken} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set sink [$iterm getInst]
      if {![string match SDF* [[$sink getMaster] getName]] || [string match spare_* [$sink getName]]} {
        continue
      }
      lassign [centre $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $sink
        set best_leaf $leaf
        set best_distance $distance
      }
    }
  }
  set previous $best
  lappend taken [$best_leaf getName]
  set link [[$previous findITerm QN] getNet]
  set successor ""
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor [$iterm getInst]
    }
  }
  if {$successor eq ""} {
    utl::error FLW 75 "[$previous getName] drives no scan input"
  }
  rewire $flop CLK $best_leaf
  rewire $flop SE [[$previous findITerm SE] getNet]
  rewire $flop SI $link
  rewire $successor SI [[$flop findITerm QN] getNet]
  puts [format "overflow %d: %s on %s, scan %s -> %s -> %s" $head [$flop getName] [$best_leaf getName] \
    [$previous getName] [$flop getName] [$successor getName]]
}

# the used spares by cluster, and the nets whose pins changed
set clusters [dict create]
foreach name $used_spares {
  regexp {^spare_(\d+)_} $name -> cluster
  dict lappend clusters $cluster $name
}
foreach cluster [lsort -integer [dict keys $clusters]] {
  puts "cluster $cluster: [llength [dict get $clusters $cluster]] cells, [dict get $clusters $cluster]"
}
puts "spare cells used: [llength $used_spares]; nets changed: [dict size $changed_nets]"

set out [open $nets_file w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $out $name
}
close $out
set out [open [file rootname $nets_file].spares w]
foreach name [lsort $used_spares] {
  puts $out $name
}
close $out
write_db $patched
