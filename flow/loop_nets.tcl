# the loop of each engine: from the cache read data to the cache address
# pins, the level registers and the block register

proc loop_caches {} {
  return [get_cells -quiet *u_sequencer.u_cache.u_macro]
}

# {label pins} for each end of the loop
proc loop_ends {} {
  set caches [loop_caches]
  set address [get_pins -of_objects $caches -filter "name =~ addr_in*"]
  set levels {}
  set block {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set name [get_full_name $pin]
    if {[string match *u_sequencer.u_loop_stack.* $name]} {
      lappend levels $pin
    } elseif {[string match *u_sequencer.stage_* $name]} {
      lappend block $pin
    }
  }
  return [list "cache address" $address "level registers" $levels "block register" $block]
}

# the nets into the ends
proc loop_end_nets {} {
  set nets {}
  foreach {label pins} [loop_ends] {
    foreach pin $pins {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return [get_nets [lsort -unique $nets]]
}

# every net on a way from the cache read data to the ends, which hold repair
# must leave alone
proc loop_nets {} {
  set read_data [get_pins -of_objects [loop_caches] -filter "direction == output"]
  set reached [dict create]
  foreach pin [get_fanout -from $read_data] {
    dict set reached [get_full_name $pin] 1
  }
  set ends {}
  foreach {label pins} [loop_ends] {
    lappend ends {*}$pins
  }
  set nets [dict create]
  foreach pin [get_fanin -to $ends] {
    if {[dict exists $reached [get_full_name $pin]]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [get_nets [dict keys $nets]]
}

# The loop keeps 100 ps back for the ECO, so repairs see the clock pins at
# its ends with that much more setup uncertainty than the constraints' 27 ps.
# The figure comes off again before the constraints are written.
proc loop_margin {action} {
  set pins {}
  foreach {label ends} [loop_ends] {
    foreach pin $ends {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
  }
  foreach cache [loop_caches] {
    lappend pins [get_pins -of_objects $cache -filter "name == clk"]
  }
  if {$action eq "set"} {
    set_clock_uncertainty -setup [expr {27 + 100}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
}
