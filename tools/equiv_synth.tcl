# gatesyn tools/equiv_synth.tcl OUT_DIR RTL_FILES..
# The synthesis script as it stands, then the hints for eqcheck. The netlist
# is the same at any thread count, so this run is held to four threads.
rename set_thread_count set_thread_count_asked
proc set_thread_count {count} {
  set_thread_count_asked [expr {min($count, 4)}]
}

source [file join [file dirname [info script]] synth.tcl]

write_hints [lindex $argv 0]/hints
