# scan_en is held by case analysis, which keeps it out of the stock repair;
# it still needs a buffer tree for its slew and load limits
estimate_parasitics -placement
repair_design -case_ports

# Setup repair on the placed netlist, ahead of legalization. The repair pads
# hold as well, which under ideal clocks only puts buffers where the tree
# will move the edges, so hold is cut from this step's constraints alone.
set_false_path -hold -to [all_clocks]
source [file join [file dirname [info script]] loop_nets.tcl]
loop_margin set
estimate_parasitics -placement
repair_timing -setup

# The sequencer regions have served global placement. Repair moves cells
# along late paths without regard to them, and legalizing would drag those
# cells back across the die, so they go before detailed placement.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
