source [file join [file dirname [info script]] loop_nets.tcl]

# Capacity by layer: the cells' pins take part of M2 and M3, and the long
# wires across the engine columns, which have only M6 over the SRAMs and the
# band between the SRAM rows, need the upper layers nearly whole. The placer
# keeps the platform's flat figure.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.05

# the repair on global routes pads hold too, and must leave the loop alone;
# the loop's margin holds for its setup repair
set ::loop_nets [loop_nets]
set_dont_touch $::loop_nets
loop_margin set

# The repair on global routes mends the ends that miss hold and no more.
# With a margin of zero or above it also padded every end that met the
# margin narrowly: 4,677 buffers for 103 failing ends, all but 161 of them
# surplus on the extracted wires (run r05). The clock-tree stage keeps
# HOLD_SLACK_MARGIN.
set ::env(HOLD_SLACK_MARGIN) -0.1
