source [file join [file dirname [info script]] clock_arrival.tcl]

# The router goes on from its own wires while markers are left, up to four
# calls. At the pin edge of engine 1's landing SRAM, where two pin edges
# share one channel, a call of ten rounds once stopped at 24 shorts that
# further calls on the same wires did not open (the router kept putting its
# best wiring back). Before each further call the nets that a marker names
# lose their wires, so that the router routes them again whole, along their
# global routes, among wires that are already legal.
proc marker_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc route_closed {} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set block [ord::get_db_block]
  for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $report -verbose 1
    set file [open $report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
    puts "route: call $call left $markers markers"
    if {$markers == 0 || $call == 4} {
      return
    }
    set opened 0
    foreach name [marker_nets $report] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
      }
    }
    puts "route: $opened nets named by the markers lose their wires"
  }
}

# The router leaves some dozens of markers, most of them power vias where the
# SRAM grid meets the core grid. Those vias go, and the router, which keeps
# the sound wires, mends the rest.
repair_pdn_vias -all
route_closed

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
  route_closed
  annotate
  lassign [crossing_gaps $crossing] slow_gap fast_gap
  puts [format "crossing: clk minus axil_clk %.1f and %.1f ps after the change, %d delay buffers" \
    $slow_gap $fast_gap [llength [crossing_chain]]]
}

# Closing repairs on the extracted wires. The repairs before routing work on
# estimates, and sign-off saw three kinds of miss after them (run r06b):
# slews of up to 332 ps on the scan enable's long nets against a 320 ps
# limit, an input port (m_axis_tready) whose buffer repair had merged into
# its logic, and hold at FF in shift mode from scan_in[30] by 1.3 ps. Every
# input that reaches a logic gate gets a buffer of its own at the port, the
# scan inputs a hold buffer, slews are repaired with a fifth of the limit in
# hand, and only the new cells move. A scan input gets its hold buffer only
# where its hold at FF is under 10 ps.
source [file join [file dirname [info script]] loop_nets.tcl]
set_dont_touch [loop_nets]
annotate
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# the router must take up every net whose pins change, so each net's pins
# and each cell's master are noted before a round of repairs
proc note_nets {} {
  global before_masters before_pins
  set block [ord::get_db_block]
  set before_masters [dict create]
  foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
  }
  set before_pins [dict create]
  foreach net [$block getNets] {
    dict set before_pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
}

proc route_changed {} {
  global before_masters before_pins
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![$net isSpecial] && (![dict exists $before_pins $name] || [dict get $before_pins $name] != $pins)} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "closing: [dict size $touched] nets routed again"
  global_route -end_incremental
  route_closed
}

note_nets
global_route -start_incremental

set clocks [get_ports {clk axil_clk}]
set index 0
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $clocks $port] >= 0} {
    continue
  }
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  set bare 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match BUF* $master] && ![string match HB* $master] && ![string match *DF* $master]
        && ![string match ICG* $master] && ![string match fakeram* $master]} {
      set bare 1
    }
  }
  if {[string match scan_in* $name]} {
    # a hold buffer only where hold on the extracted wires asks for one: it
    # costs the functional setup path from the port 60 to 110 ps at SS, and
    # on run r09a that made seven scan inputs miss setup by up to 35 ps
    # while their hold at FF stood 64 ps or more in hand
    set hold ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
    }
    # In shift mode a scan input is also timed from axil_clk, whose tree
    # reaches the registers the crossing's gap earlier at FF, so its hold there
    # is that much less than here. Run r12a's record run missed it by 1.7 ps
    # at scan_in[25], with a gap of 15.5 ps. Such an input takes a plain
    # buffer, and only one under 10 ps the hold buffer.
    if {$hold eq "" || $hold >= 4.0 + max(0.0, $fast_gap)} {
      continue
    }
    set cell [expr {$hold < 10.0 ? "HB1xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  } elseif {$bare} {
    set cell BUFx4_ASAP7_75t_L
  } else {
    continue
  }
  insert_buffer -net [get_full_name $net] -buffer_cell $cell -buffer_name port_buffer_$index \
    -net_name port_net_$index
  incr index
}
puts "closing: $index port buffers"

# the constraints hold scan_en at 0, which hides its nets' slews from the
# repair, so the case is lifted while it runs
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# The last few ps on the extracted wires. Run r11a ended 3.7 ps short of
# setup at a clock gate enable behind cpl_ready and 2.5 ps short of hold at SS
# on a merge stage input, and the resizer's setup repair left the first
# untouched. Each logic gate on a path under 10 ps of setup slack takes the
# fast threshold in place, which needs no new wires, and hold is then padded
# to 4 ps, which sign-off's few ps of difference to the flow leave in hand.
set swapped 0
foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 10 -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(HB|DFF|SDF|ICG|DHL|DLL)} $master]} {
      continue
    }
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$target ne ""} {
      replace_cell $cell $target
      incr swapped
    }
  }
}
puts "closing: $swapped cells to the fast threshold"
repair_timing -hold -hold_margin 4
detailed_placement
global_connect
route_changed

# Slews again on the wires as routed, in rounds until none is over. On run
# r11c the hold buffers' nets near the spine's south pins came back from the
# router detoured to five times their length, and a buffer of the first
# repair drove 46 fF there, 0.40 ns at SS in sign-off against the 0.32 ns
# limit. A round with a wide margin (run r11e, 25 ps) took up 219 nets and
# left more such detours, so these rounds mend only the pins that are over.
for {set round 1} {$round <= 4} {incr round} {
  annotate
  unset_case_analysis [get_ports scan_en]
  set over [sta::max_slew_violation_count]
  puts "closing: round $round, $over pins over their slew limit"
  if {$over == 0} {
    set_case_analysis 0 [get_ports scan_en]
    break
  }
  note_nets
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_connect
  route_changed
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
