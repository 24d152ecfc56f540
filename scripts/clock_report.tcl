set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_DB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/clock_report_${mode}_$corner.txt"}]
set_thread_count 4
suppress_message STA 1212

# limits in ps, from the specification unless tightened here
proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set skew_limit [limit SKEW_LIMIT_PS 80]
set core_insertion_limit [limit CORE_INSERTION_LIMIT_PS 350]
set divided_insertion_limit [limit DIVIDED_INSERTION_LIMIT_PS 420]
set offset_limit [limit PORT_OFFSET_LIMIT_PS 40]

# design and views of one corner
read_db $database
set flavour [dict get {ss SS tt TT ff FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {family version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${flavour}_nldm_$version
  }

  # With SE held at 1 the condition on the ICG's falling arc disables its default arc, so in shift mode the timer
  # passes no rising edge through a clock gate. A run-time copy of the view drops the condition.
  set kit_view $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
  set own_view [file dirname $report_file]/liberty/[file tail $kit_view]
  if {![file exists $own_view] || [file mtime $own_view] < [file mtime $kit_view]} {
    set input [open $kit_view]
    set text [read $input]
    close $input
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "no conditional ICG arc in $kit_view"
    }
    file mkdir [file dirname $own_view]
    set output [open $own_view.part w]
    puts -nonewline $output $text
    close $output
    file rename -force $own_view.part $own_view
  }
  read_liberty $own_view
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics: a given spef, else sign-off's, else an own extraction of a routed database, else placement estimates
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set signoff_spef {}
foreach spef [glob -nocomplain build/signoff/sts/parasitics/*.spef] {
  if {[string match -nocase $flavour* [file tail $spef]] && [file mtime $spef] > [file mtime $database]} {
    set signoff_spef $spef
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "spef $::env(SPEF)"
} elseif {[llength $signoff_spef]} {
  read_spef $signoff_spef
  set parasitics "sign-off spef $signoff_spef"
} elseif {$routed} {
  # one extraction serves every session, since the kit has a single rc set
  set spef [file dirname $report_file]/[file rootname [file tail $database]].spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set parasitics "own extraction of the routed database ($spef)"
} else {
  source $platform/setRC.tcl
  # the clock tree runs on M5 and M6, as in the flow's own estimates
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates (platform rc, clock wires as M5), as the database is not routed"
}

set faults {}
set lines {}
lappend lines "clock report, $mode mode, $corner corner, [file tail $database]"
lappend lines "parasitics: $parasitics"

# clocks of the mode
# In shift mode scan_mode holds u_half_gate and u_qtr_gate open, so half_clk and qtr_clk are the scan clock on the
# divided trees. Those trees are held to the divided clocks' insertion limit in both modes.
set domains [list \
  core_clk $core_insertion_limit core_clk \
  half_clk $divided_insertion_limit divided \
  qtr_clk $divided_insertion_limit divided \
  ring_clk - -]
set clock_pins {}
set sram_pins {}
set gated {}
foreach {clock insertion_limit basis} $domains {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend faults "$clock is not defined in $mode mode"
  }
  dict set clock_pins $clock {}
  dict set sram_pins $clock {}
  dict set gated $clock 0
}

# clock arrival at every register clock pin, midway between early and late, and the late one for insertion
set middle {}
set late {}
set unclocked 0
set multiple 0
set no_arrival {}
set worst_slew {0 -}
foreach pin [all_registers -clock_pins] {
  set master [[[$pin instance] cell] name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[string match ICG* $master]} {
    continue
  }
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    incr multiple
    continue
  }
  if {![dict exists $clock_pins $clocks]} {
    continue
  }
  set instance [get_full_name [$pin instance]]
  set early_arrival [get_property $pin arrival_min_rise]
  set late_arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]
      || abs($early_arrival) > 1e6 || abs($late_arrival) > 1e6} {
    lappend no_arrival [get_full_name $pin]
    continue
  }
  dict set middle $instance [expr {($early_arrival + $late_arrival) / 2}]
  dict set late $instance $late_arrival
  dict set clock_of $instance $clocks
  if {[string match fakeram* $master]} {
    dict lappend sram_pins $clocks $instance
  } else {
    dict lappend clock_pins $clocks $instance
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew [get_full_name $pin]]
    }
  }
  # a register that a clock gate drives directly is a leaf of that gate
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict incr gated $clocks
    }
  }
}
if {[llength $no_arrival]} {
  lappend faults [format "%d register clock pins have a clock but no arrival, first %s" \
    [llength $no_arrival] [lindex $no_arrival 0]]
}

lappend lines "arrivals in ps from the core_clk or ring_clk port at the rising edge, midway between early and late"
lappend lines "with the 5% derates, and insertion delay as the latest late arrival"
if {$mode eq "shift"} {
  lappend lines "scan_mode holds the divider gates open, so half_clk and qtr_clk run at the scan clock's rate and"
  lappend lines "their trees are held to the divided clocks' insertion limit"
}
lappend lines ""

# skew and insertion delay within each domain
lappend lines [format "%-22s %6s %8s %8s %8s %8s %8s %9s %8s  %-15s %s" \
  domain sinks min max mean skew limit insertion limit "limit of" result]
set means {}
foreach {clock insertion_limit basis} $domains {
  set instances [dict get $clock_pins $clock]
  if {![llength $instances]} {
    lappend faults "$clock reaches no register"
    continue
  }
  set values [lmap instance $instances {dict get $middle $instance}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  set insertion [tcl::mathfunc::max {*}[lmap instance $instances {dict get $late $instance}]]
  set skew [expr {$high - $low}]
  set result pass
  if {$skew > $skew_limit} {
    set result FAIL
    lappend faults [format "%s skew %.1f ps over %s" $clock $skew $skew_limit]
  }
  if {$insertion_limit ne "-" && $insertion > $insertion_limit} {
    set result FAIL
    lappend faults [format "%s insertion delay %.1f ps over %s (%s limit)" $clock $insertion $insertion_limit $basis]
  }
  lappend lines [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %8s %9.1f %8s  %-15s %s" \
    $clock [llength $instances] $low $high $mean $skew $skew_limit $insertion $insertion_limit $basis $result]
}
lappend lines [format "registers that a clock gate drives: %s" [join [lmap {clock count} $gated {format "%s %d" $clock $count}] ", "]]
lappend lines [format "register clock pins left out: %d without a clock, %d with more than one" $unclocked $multiple]

# The SRAMs are clocked ahead of the flops on purpose, so that their inputs meet hold, and are held to
# sign-off's setup and hold at their pins rather than to the skew limit.
if {[dict exists $means core_clk]} {
  set offsets [lmap instance [dict get $sram_pins core_clk] {expr {[dict get $middle $instance] - [dict get $means core_clk]}}]
  if {[llength $offsets]} {
    lappend lines [format "SRAM clock pins against the core_clk mean: %d SRAMs, %.1f to %.1f ps" [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
foreach port {half_clk_out qtr_clk_out} {
  set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend lines [format "%-22s %6s %8s %8.1f  (forwarded clock at the port, late)" $port - - $arrival]
  } else {
    lappend faults "$port has no clock arrival"
  }
}
lappend lines ""

# skew between launch and capture registers of every crossing among the synchronous clocks
lappend lines "crossing skew: capture less launch arrival over the register pairs of the worst setup path and the worst"
lappend lines "hold path to each endpoint of the crossing"
lappend lines [format "%-22s %6s %8s %8s %8s %8s  %s" crossing pairs min max worst limit result]
set crossings 0
foreach launch {core_clk half_clk qtr_clk} {
  foreach capture {core_clk half_clk qtr_clk} {
    if {$launch eq $capture || ![llength [get_clocks -quiet $launch]] || ![llength [get_clocks -quiet $capture]]} {
      continue
    }
    set pairs {}
    set unmatched 0
    foreach side {max min} {
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [[get_property $path startpoint] instance]]
        set end [get_full_name [[get_property $path endpoint] instance]]
        if {[dict exists $middle $start] && [dict exists $middle $end]} {
          dict set pairs "$start $end" [expr {[dict get $middle $end] - [dict get $middle $start]}]
        } else {
          incr unmatched
        }
      }
    }
    if {![dict size $pairs]} {
      if {$unmatched} {
        lappend faults "crossing $launch to $capture has $unmatched paths but no register pair with arrivals"
      }
      lappend lines [format "%-22s %6d  (no paths)" "$launch > $capture" 0]
      continue
    }
    incr crossings
    set differences [dict values $pairs]
    set low [tcl::mathfunc::min {*}$differences]
    set high [tcl::mathfunc::max {*}$differences]
    set worst [expr {max(abs($low), abs($high))}]
    set result pass
    if {$worst > $skew_limit} {
      set result FAIL
      lappend faults [format "crossing %s to %s skew %.1f ps over %s" $launch $capture $worst $skew_limit]
    }
    lappend lines [format "%-22s %6d %8.1f %8.1f %8.1f %8s  %s" "$launch > $capture" [dict size $pairs] \
      $low $high $worst $skew_limit $result]
  }
}
if {!$crossings} {
  lappend faults "no crossing among the synchronous clocks has a timed path in $mode mode"
}
lappend lines ""

# port registers against their clock's mean arrival, the reset synchronizers aside
if {$mode eq "func"} {
  lappend lines "port registers: offset of each register on a port path from the mean arrival of its clock's flops"
  lappend lines [format "%-22s %-9s %9s %8s %8s  %-7s %s" interface clock registers worst limit result register]
  set offsets {}
  # each search is read before the next, since a new search frees the paths of the last
  foreach {direction ports count} [list -from [all_inputs] 1 -to [all_outputs] 16] {
    foreach path [find_timing_paths $direction $ports -endpoint_path_count $count -path_delay max -group_path_count 1000000 \
        -unique_paths_to_endpoint] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port]} {
        set port [get_full_name $start]
        set register [get_full_name [$end instance]]
      } else {
        set port [get_full_name $end]
        set register [get_full_name [$start instance]]
      }
      if {$port in {rst_n ring_rst_n} || ![dict exists $clock_of $register]} {
        continue
      }
      if {![regexp {^([a-z]+_[a-z]+)} $port -> interface]} {
        lappend faults "port $port belongs to no interface"
        continue
      }
      dict set offsets $interface $register [expr {[dict get $middle $register] - [dict get $means [dict get $clock_of $register]]}]
    }
  }
  if {![dict size $offsets]} {
    lappend faults "no port path ends at a clocked register"
  }
  foreach interface [lsort [dict keys $offsets]] {
    set worst 0
    set worst_register ""
    dict for {register offset} [dict get $offsets $interface] {
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_register $register
      }
    }
    set result pass
    if {abs($worst) > $offset_limit} {
      set result FAIL
      lappend faults [format "%s port register %s is %.1f ps from its clock's mean, over %s" \
        $interface $worst_register $worst $offset_limit]
    }
    lappend lines [format "%-22s %-9s %9d %8.1f %8s  %-7s %s" $interface [dict get $clock_of $worst_register] \
      [dict size [dict get $offsets $interface]] $worst $offset_limit $result $worst_register]
  }
} else {
  lappend lines "port registers: judged in func mode, where the port budgets are"
}
lappend lines ""

# Clock slew is judged by sign-off's clocks check at TT, so it is only printed here. A clock-path transition
# limit in the sdc would need a judge of its own on the final layout, and stops this report until it has one.
lassign $worst_slew slew name
lappend lines [format "clock slew, not judged here: worst %.1f ps at %s among register clock pins" $slew $name]
set sdc [open constraints/$mode.sdc]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    lappend faults "constraints/$mode.sdc limits clock-path slew, which this report does not judge: $line"
  }
}
close $sdc
lappend lines ""

foreach fault $faults {
  lappend lines "FAIL $fault"
}
lappend lines "clock report $mode $corner [expr {[llength $faults] ? "FAIL" : "PASS"}]"
file mkdir [file dirname $report_file]
set output [open $report_file w]
puts $output [join $lines "\n"]
close $output
puts [join $lines "\n"]
exit [expr {[llength $faults] ? 1 : 0}]
