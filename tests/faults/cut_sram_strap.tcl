# Deliberate test bug for the floorplan's power check (flow/pdn_check.tcl):
# the grid is built on the floorplan's database, and every M6-to-M7 cut of
# the lowest VSS M6 strap over microcode store bank 0 is removed. The grid
# stays one piece through the SRAM's other straps, so only the check's own
# count of straps can see it. Its report goes to FAULT_DIR.
read_db $::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb
source $::env(FLOW_DIR)/pdn.tcl
pdngen
set block [ord::get_db_block]
set inst [$block findInst {u_ucode_store.g_bank\[0\].u_sram.u_macro}]
if {$inst eq "NULL"} {
  error "cut_sram_strap: no microcode store bank 0"
}
set outline [$inst getBBox]
set strap {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box dx] >= 2000
        && [$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin]
        && [$box yMin] > [$outline yMin] && [$box yMax] < [$outline yMax]
        && ($strap eq {} || [$box yMin] < [lindex $strap 1])} {
      set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
lassign $strap x0 y0 x1 y1
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7* [[$box getBlockVia] getName]]
        && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "cut_sram_strap: no cut found on the strap $strap"
}
puts "cut_sram_strap: $removed cuts removed from the VSS M6 strap at y [expr {$y0 / 1000.0}] um"
set ::env(REPORTS_DIR) $::env(FAULT_DIR)
source $::env(FLOW_DIR)/pdn_check.tcl
