# placed timing at the slow corner, the loop on its own, and the cell count
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set fields {slew capacitance fanout}

set file [open $report w]
puts $file "worst slack [format %.1f [worst_slack -max]] ps, total negative slack [format %.1f [total_negative_slack -max]] ps"
close $file
report_checks -path_delay max -format end -group_path_count 40 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields $fields >> $report

# loop: cache read data to the cache address, the level registers and the block register
set caches [get_cells -quiet *u_sequencer.u_cache.u_macro]
set loop $::env(REPORTS_DIR)/3_loop_timing.rpt
if {[llength $caches] == 0} {
  set file [open $loop w]
  puts $file "no cache found by *u_sequencer.u_cache.u_macro: the loop was not timed"
  close $file
} else {
  set read_data [get_pins -of_objects $caches -filter "direction == output"]
  set address [get_pins -of_objects $caches -filter "name =~ addr_in*"]
  set levels {}
  set block {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {[string match *u_sequencer.u_loop_stack.* $name]} {
      lappend levels $pin
    } elseif {[string match *u_sequencer.stage_* $name]} {
      lappend block $pin
    }
  }
  set file [open $loop w]
  puts $file "loop: from the cache read data, by end"
  close $file
  foreach {label ends} [list "cache address" $address "level registers" $levels "block register" $block] {
    set file [open $loop a]
    puts $file "\n== $label ([llength $ends] pins)"
    close $file
    report_checks -path_delay max -through $read_data -to $ends -format end -group_path_count 12 >> $loop
  }
  report_checks -path_delay max -through $read_data -group_path_count 3 -endpoint_path_count 1 \
    -fields $fields >> $loop
}

# cells after placement and repair, by kind; taps, endcaps and hold buffers
# are left out
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_buffer
    continue
  }
  switch -glob -- $master {
    TAPCELL* { set kind tap }
    fakeram* { set kind macro }
    SDF* - DFF* { set kind flop }
    ICG* { set kind clock_gate }
    BUF* - HB* { set kind buffer }
    INV* { set kind inverter }
    TIE* { set kind tie }
    default { set kind logic }
  }
  dict incr counts $kind
}
set cells 0
foreach kind {flop clock_gate buffer inverter tie logic} {
  if {[dict exists $counts $kind]} {
    incr cells [dict get $counts $kind]
  }
}
set file [open $::env(REPORTS_DIR)/3_placed_cells.txt w]
puts $file "placed standard cells $cells (taps, endcaps and hold buffers left out)"
dict for {kind count} $counts {
  puts $file [format "%-12s %8d" $kind $count]
}
close $file
