unset_dont_touch $::loop_nets
loop_margin unset
