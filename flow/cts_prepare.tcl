# clock wires go on M5; the platform's figure is that of a far more
# resistive layer and makes the tree deeper than it needs to be
set_wire_rc -clock -layer M5

# The SRAMs come off the tree until the registers' tree is built, and are
# joined to it one stage ahead of the registers that feed them afterwards.
# Left on, the tree builder puts them on a tree of their own, far ahead of
# their registers.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
set file [open $::env(RESULTS_DIR)/4_sram_clocks.txt w]
puts $file [join $::sram_clocks \n]
close $file
puts "cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"
