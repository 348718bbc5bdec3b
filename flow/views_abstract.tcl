source [file join [file dirname [info script]] views_load.tcl]
source $::env(SCRIPTS_DIR)/util.tcl

write_abstract_lef -bloat_occupied_layers $views/dtpack.lef
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $views/dtpack.v

# ports, cells and wired nets of the layout, for the checks
set block [ord::get_db_block]
set file [open $views/work/layout.txt w]
foreach term [$block getBTerms] {
  puts $file "port [$term getName] [$term getIoType] [$term getSigType]"
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr cells
  }
}
puts $file "cells $cells"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $file "net [$net getName]"
  }
}
close $file
