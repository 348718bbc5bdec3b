source [file join [file dirname [info script]] loop_nets.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# the nets of the tree below a root net, through buffers and inverters:
# {net inverted} for each
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [list [$out getNet] [expr {$inverted ^ [string match INV* [$master getName]]}]]
          lappend found $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# a pin on the net whose clock arrival stands for the net's
proc net_load_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_pins [$iterm getName]]
    }
  }
  return ""
}

# Each SRAM goes back on the tree of the clock net that it had, through a
# buffer of its own, so that its clock arrives two stages ahead of the
# registers that feed it. That adds the lead to the hold of every SRAM input
# and to the setup of paths from its read data, the loop among them; the paths
# into the SRAMs are short ones from registers. With one stage the SRAM inputs
# took 4,346 hold cells, which crowded the pair channels. The SRAM clock pin
# loads as much as forty register clock pins, so it never goes straight onto
# the tree: the buffer stands beside the tree buffer that it is tapped behind,
# and drives the wire to the SRAM.
set file [open $::env(RESULTS_DIR)/4_sram_clocks.txt]
set sram_clocks [split [string trim [read $file]] \n]
close $file
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set log [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
foreach item $sram_clocks {
  lassign $item name root_name
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  set clock_pin [$inst findITerm clk]
  set clock_box [$clock_pin getBBox]

  # tree nets behind the root that are not inverted: arrival, driver, the
  # way from the driver to the clock pin, and the driver's own stage
  set candidates {}
  set arrivals [dict create]
  foreach entry [tree_nets $root] {
    lassign $entry net inverted
    set pin [net_load_pin $net]
    if {$inverted || $pin eq ""} {
      continue
    }
    set arrival [rise_arrival $pin slow]
    if {$arrival eq ""} {
      continue
    }
    dict set arrivals [$net getName] $arrival
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set box [$driver getBBox]
        set distance [expr {(abs([$box xCenter] - [$clock_box xCenter]) + abs([$box yCenter] - [$clock_box yCenter])) \
          / double($dbu)}]
        lappend candidates [list $net $arrival $driver $distance]
      }
    }
  }
  set stages {}
  foreach candidate $candidates {
    lassign $candidate net arrival driver
    if {[regexp {^BUF} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      if {[dict exists $arrivals [$input getName]]} {
        lappend stages [expr {$arrival - [dict get $arrivals [$input getName]]}]
      }
    }
  }
  set stage [expr {[llength $stages] > 0 ? [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]] : 30.0}]

  # the registers that feed the SRAM's inputs
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins [$iterm getName]]
    }
  }
  set feeders {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set arrival [rise_arrival $pin slow]
      if {$arrival ne ""} {
        lappend feeders $arrival
      }
    }
  }
  if {[llength $candidates] == 0 || [llength $feeders] == 0} {
    error "cts: no tree or no feeding registers found for $name"
  }
  set feeder_mean [expr {[tcl::mathop::+ {*}$feeders] / [llength $feeders]}]
  set target [expr {$feeder_mean - 2 * $stage}]

  # A first guess takes the buffer as one stage and the wire at 1 ps a
  # micron; the taps are then tried in that order until one lands within a
  # third of a stage of the target. Taps more than 60 um from the SRAM come
  # last: the estimate of a long clock wire came out 140 ps too slow against
  # the extracted one, which left an SRAM 250 ps ahead of its readers.
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival driver distance
    set far [expr {$distance > 60.0 ? 1000.0 : 0.0}]
    lappend ranked [list [expr {$far + abs($arrival + $stage + $distance - $target)}] {*}$candidate]
  }
  set ranked [lsort -real -index 0 $ranked]
  # buffer and net need different names, or the written netlist declares
  # one name twice
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  global_connect
  set buffer_net [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  set best ""
  foreach entry [lrange $ranked 0 11] {
    lassign $entry rank net arrival driver distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set reached [rise_arrival [get_pins [$clock_pin getName]] slow]
    if {$best eq "" || abs($reached - $target) < abs([lindex $best 0] - $target)} {
      set best [list $reached $net $driver $arrival]
    }
    if {abs($reached - $target) < $stage / 3} {
      break
    }
  }
  lassign $best reached net driver arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  puts $log [format "%s: %d feeders at %.1f ps, stage %.1f ps, tapped on %s at %.1f ps, clock at %.1f ps" \
    $name [llength $feeders] $feeder_mean $stage [$net getName] $arrival $reached]
}
close $log
estimate_parasitics -placement

# the AXI4-Lite tree's arrival at the crossing, to the core's
balance_crossing {estimate_parasitics -placement}

source [file join [file dirname [info script]] scan_restitch.tcl]

# port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, with hold cut from the constraints, since setup repair pads
# hold as well; then hold, with every net between the cache read data and the
# loop's ends untouchable. The other sources of the cache address and of the
# level registers then take their hold delay ahead of the multiplexers that
# the loop shares.
loop_margin set
set_false_path -hold -to [all_clocks]
repair_timing_helper -setup
unset_path_exceptions -hold -to [all_clocks]
set loop [loop_nets]
puts "cts: [llength $loop] loop nets kept from hold repair"
set_dont_touch $loop
repair_timing_helper -hold
unset_dont_touch $loop
loop_margin unset
detailed_placement
estimate_parasitics -placement
