# the placed design with one overlap store turned away from its channel, one chain cut at a scan input and
# one spare flop shifting on scan_en, one metal-revision tie without dont_touch, and a die 2.16 um narrower
# on each side, as the core plus an equal margin all round would give
read_db $::env(BUILD)/place.odb
set block [ord::get_db_block]

set die [$block getDieArea]
set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [expr {[$die xMin] + $step}] [$die yMin] [expr {[$die xMax] - $step}] [$die yMax]]

set sram [$block findInst u_feed.u_overlap2.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    [[$inst findITerm SE] getNet] setDoNotTouch 0
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
    break
  }
}

[$block findInst {u_regs.g_metal_revision\[2\].u_revision_bit.u_tie_high}] setDoNotTouch 0

write_db $::env(BUILD)/floorplan_bad.odb
