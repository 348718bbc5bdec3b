source [file join [file dirname [info script]] clock_arrival.tcl]

# The router leaves some dozens of markers, most of them power vias where the
# SRAM grid meets the core grid. Those vias go, and a second pass of the
# router, which keeps the sound wires, mends what it can of the rest.
repair_pdn_vias -all
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

# one read of the extracted wires for each corner, or the fast corner keeps
# the estimates
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_crossing.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_crossing.spef
  }
}

# The crossing once more on extracted wires, on which the core's tree comes
# out faster than the estimates had it. The chain at the AXI4-Lite root takes
# the count of buffers whose worse corner lies closest, from the delay of one
# of its stages, and the touched nets are routed again.
define_process_corner -ext_model_index 0 X
annotate
set_propagated_clock [all_clocks]
set crossing [crossing_pins]
lassign [crossing_gaps $crossing] slow_gap fast_gap
set chain [crossing_chain]
set step {25.0 13.0}
if {[llength $chain] >= 2} {
  set first [get_pins [[[lindex $chain 0] findITerm A] getName]]
  set second [get_pins [[[lindex $chain 1] findITerm A] getName]]
  set step [lmap corner {slow fast} {expr {[rise_arrival $second $corner] - [rise_arrival $first $corner]}}]
}
lassign $step slow_step fast_step
set count 0
set best ""
for {set n [expr {-[llength $chain]}]} {$n <= 8} {incr n} {
  set worst [expr {max(abs($slow_gap - $n * $slow_step), abs($fast_gap - $n * $fast_step))}]
  if {$best eq "" || $worst < $best} {
    set best $worst
    set count $n
  }
}
puts [format "crossing: clk minus axil_clk %.1f and %.1f ps on extracted wires, %+d delay buffers" $slow_gap $fast_gap $count]
if {$count != 0} {
  set port_net [sta::sta_to_db_net [get_nets -of_objects [get_ports axil_clk]]]
  global_route -start_incremental
  for {set i 0} {$i < abs($count)} {incr i} {
    crossing_step [expr {$count > 0 ? 1 : -1}]
  }
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  annotate
  lassign [crossing_gaps $crossing] slow_gap fast_gap
  puts [format "crossing: clk minus axil_clk %.1f and %.1f ps after the change, %d delay buffers" \
    $slow_gap $fast_gap [llength [crossing_chain]]]
}
