source flow/settings.tcl
set eco $::env(ECO_BUILD)
read_db $eco/routed.odb

# The change adds, moves and removes no cell, so fill and supplies stay as built. check_antennas finds no
# rule in the kit's technology LEF and no diode is added.
check_placement -verbose
check_antennas -verbose

# unused spares stay out of any later repair
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
}
set used [split [string trim [read [open $eco/patched.spares]]] "\n"]
foreach name $loose {
  if {$name ni $used} {
    utl::error FLW 77 "unused spare $name lost dont_touch"
  }
}

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $eco/final.v
