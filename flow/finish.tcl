source flow/settings.tcl
set build $::env(BUILD)
read_db $build/clock_eco.odb

# decap and filler in every gap of every row, in each threshold flavour, since a gap takes the implant of
# its neighbours
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/final.v

# static drop at the typical corner, with the SRAMs at their stated power
foreach lib $typical_libs {
  read_liberty $lib
}
read_constraints constraints/func.sdc
source $platform/setRC.tcl
# the platform leaves M8 and M9 without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -voltage_file $build/final_ir_$net.csv
}
