source [file join [file dirname [info script]] clock_arrival.tcl]

unset_dont_touch $::loop_nets
loop_margin unset

# The clock wires of the global routes come out longer than the tree's
# estimate, far more on the core's deep tree than on the AXI4-Lite one, so
# the crossing is matched again on them.
global_route -start_incremental
balance_crossing {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the guides on file go with the routes that detailed routing gets
write_guides $::env(RESULTS_DIR)/route.guide
