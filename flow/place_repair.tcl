# setup repair on the placed netlist, ahead of legalization; it pads hold as
# well, mostly at the SRAM inputs, which want 55 ps of hold
estimate_parasitics -placement
repair_timing -setup
