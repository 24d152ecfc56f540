source flow/settings.tcl
source scripts/scan.tcl
set build $::env(BUILD)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design sts
read_constraints constraints/func.sdc
check_constraints

# cell area with the scan flops that replace the plain ones
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst [scan_candidates] {
  set plain [$inst getMaster]
  set twin [scan_twin $plain]
  set cell_area [expr {$cell_area + double([$twin getWidth] - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
}

# spare cells, which count in the starting utilization
source flow/spares.tcl
set spare_area [expr {$spare_clusters * [spare_cluster_area]}]
set cell_area [expr {$cell_area + $spare_area}]

# core twice as wide as tall at 54% utilization, in steps of 2.16 um (eight rows, and a multiple of the
# 48 nm M4 pitch, so that an SRAM flush with the top edge has its pins on track). The die is twice as
# wide as tall too, so its margin east and west is twice the margin north and south.
set step 2.16
set core_height [expr {ceil(sqrt(($cell_area + $sram_area) / 0.54 / 2.0) / $step) * $step}]
set core_width [expr {2.0 * $core_height}]
set margin $step
set margin_x [expr {2 * $margin}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: core %.2f x %.2f um, cells %.1f um2 (spares %.1f), SRAMs %.1f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $spare_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# SRAM row along the north edge, west to east: line banks, overlap stores, staging SRAMs
set srams {}
foreach pattern {u_linebank.u_bank* u_feed.u_overlap* u_stitch.u_stage*} {
  set group {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern.u_macro [$inst getName]]} {
      lappend group [$inst getName]
    }
  }
  lappend srams {*}[lsort -dictionary $group]
}
if {[llength $srams] != 10} {
  utl::error FLW 21 "expected ten SRAMs in the row, found [llength $srams]"
}

# mirrored pairs with their pins facing a 12 um channel, and the row's east end 12 um from the core edge
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel 12.0
set pair_width [expr {2 * $sram_width + $channel}]
set row_east [expr {$margin_x + $core_width - $channel}]
set row_west [expr {$row_east - 5 * $pair_width}]
set sram_y [expr {$margin + $core_height - $sram_height}]
set x $row_west
foreach {west east} $srams {
  place_macro -macro_name $west -location [list $x $sram_y] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$x + $sram_width + $channel}] $sram_y] -orientation R0 -exact
  set x [expr {$x + $pair_width}]
}
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

check_macros

# rows cut around the SRAMs, and taps
set halo 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins by interface and edge
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}
proc sram_edge {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($side eq "west" ? [$box xMin] : [$box xMax]) / $dbu}]
}
set banks [lsearch -all -inline $srams u_linebank.*]
set stages [lsearch -all -inline $srams u_stitch.*]
set_io_pin_constraint -pin_names [port_names rd_axi_*] \
  -region top:[sram_edge [lindex $banks 0] west]-[sram_edge [lindex $banks end] east]
set_io_pin_constraint -pin_names [concat [port_names wr_axi_*] half_clk_out] \
  -region top:[sram_edge [lindex $stages 0] west]-[sram_edge [lindex $stages end] east]
set_io_pin_constraint -pin_names [port_names isp_*] -region right:*
set_io_pin_constraint -pin_names [concat [port_names desc_*] [port_names ring_*] qtr_clk_out] -region left:*
set_io_pin_constraint -pin_names [concat [port_names scan_*] rst_n] -region bottom:[expr {$margin_x + 4}]-[expr {$margin_x + 40}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$margin_x + 1.0}] 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pins -hor_layers [dict get $pin_layers horizontal] -ver_layers [dict get $pin_layers vertical] -min_distance 0.096

write_db $build/floorplan.odb
