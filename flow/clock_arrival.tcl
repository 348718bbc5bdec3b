# rising clock edge at a pin, midway between early and late, at one corner
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# clock pins of the registers on either side of the crossing, by clock
proc crossing_pins {} {
  set pins [dict create]
  foreach {from to} {axil_clk clk clk axil_clk} {
    foreach path [find_timing_paths -path_delay max -scenes slow -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach {clock pin} [list $from [get_property $path startpoint] $to [get_property $path endpoint]] {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
          dict set pins $clock [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set times [lmap pin $pins {rise_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}


# the buffers at the root of the AXI4-Lite tree, from the port inwards
proc crossing_chain {} {
  set chain {}
  set net [sta::sta_to_db_net [get_nets -of_objects [get_ports axil_clk]]]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match axil_clk_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# one buffer more or less where the port enters the chain
proc crossing_step {direction} {
  if {$direction > 0} {
    insert_buffer -net [get_nets -of_objects [get_ports axil_clk]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name axil_clk_delay -net_name axil_clk_delay
    return 1
  }
  set chain [crossing_chain]
  if {[llength $chain] == 0} {
    return 0
  }
  set head [lindex $chain 0]
  set port_net [[$head findITerm A] getNet]
  set output [[$head findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $head
  foreach iterm $loads {
    $iterm connect $port_net
  }
  odb::dbNet_destroy $output
  return 1
}

# clk minus axil_clk at the crossing registers, at both corners
proc crossing_gaps {crossing} {
  set core_pins [dict values [dict get $crossing clk]]
  set axil_pins [dict values [dict get $crossing axil_clk]]
  return [lmap corner {slow fast} {expr {[mean_arrival $core_pins $corner] - [mean_arrival $axil_pins $corner]}}]
}

# The AXI4-Lite tree is far shallower than the core's, so the buffers at its
# root bring its crossing registers to the arrival of the core's. Buffers
# are added or taken off one at a time while the worse corner comes closer;
# the chain scales with the corner more than the core's tree, whose wires do
# not, so the two corners rarely meet exactly. The update script refreshes
# the parasitics after each step.
proc balance_crossing {update} {
  set crossing [crossing_pins]
  set gaps [crossing_gaps $crossing]
  set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  set direction [expr {[tcl::mathop::+ {*}$gaps] > 0 ? 1 : -1}]
  set steps 0
  while {$steps < 60} {
    if {![crossing_step $direction]} {
      break
    }
    uplevel #0 $update
    set next_gaps [crossing_gaps $crossing]
    set next_worst [tcl::mathfunc::max {*}[lmap gap $next_gaps {expr {abs($gap)}}]]
    if {$next_worst >= $worst} {
      crossing_step [expr {-$direction}]
      uplevel #0 $update
      break
    }
    set gaps $next_gaps
    set worst $next_worst
    incr steps
  }
  puts [format "crossing: clk minus axil_clk %.1f ps at the slow corner and %.1f ps at the fast one, %d delay buffers" \
    {*}$gaps [llength [crossing_chain]]]
}
