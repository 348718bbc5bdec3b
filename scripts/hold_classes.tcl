# hold buffers by the class of the ends that they pad, and the cells in the
# channels beside the SRAMs; run by the flow's run target with HOLD_STAGE
# (cts, grt or final), HOLD_ODB and HOLD_SDC
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(HOLD_STAGE)

set_propagated_clock [all_clocks]
switch $stage {
  cts { estimate_parasitics -placement }
  grt {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  final {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  default { error "hold classes: HOLD_STAGE is $stage, not cts, grt or final" }
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# class of one end: an SRAM pin, a scan input, an output port, or a data pin
# of a register whose padded path starts in the other clock or in its own
proc end_class {pin through} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  if {[get_property $pin lib_pin_name] in {SI SE}} {
    return scan
  }
  set path [lindex [find_timing_paths -path_delay min -scenes fast -through $through -to $pin] 0]
  if {$path eq ""} {
    return untimed
  }
  set from [get_property $path startpoint_clock]
  set to [get_property $path endpoint_clock]
  if {$from ne "" && $to ne "" && [get_name $from] ne [get_name $to]} {
    return crossing
  }
  if {$from eq ""} {
    return input
  }
  return functional
}

# each hold buffer: its ends, and the class that the ends share
set classes {sram scan functional crossing input port untimed mixed}
set counts [dict create]
set class_of [dict create]
set heads [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set heads $class 0
}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins [$iterm getName]]
    }
  }
  set found [dict create]
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    dict set found [end_class $pin $output] 1
  }
  set kinds [dict keys $found]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  if {[llength $kinds] == 0} {
    set class untimed
  }
  dict incr counts $class
  dict set class_of [$inst getName] $class

  # a chain starts where the buffer's input is driven by anything else
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_hold $driver]} {
    dict incr heads $class
  }
}

puts "HOLD $stage buffers $buffers"
foreach class $classes {
  puts [format "HOLD %s %-10s buffers %6d chains %6d" $stage $class [dict get $counts $class] [dict get $heads $class]]
}

# Each padded end: its worst hold path over both corners, and the delay of
# the hold buffers on that path. Going back from the end, the buffers whose
# delay the path could lose and still keep the flow's hold margin are surplus;
# a buffer that some end needs counts as needed.
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set ends [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin [get_fanout -from [get_pins [$iterm getName]] -endpoints_only -flat] {
        dict set ends [get_full_name $pin] [list [dict get $class_of [$inst getName]] $pin]
      }
    }
  }
}
set on_path [dict create]
set needed [dict create]
dict for {name entry} $ends {
  lassign $entry class pin
  set worst ""
  foreach scene {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    continue
  }

  # hold buffers on the path, each with its own delay and that of its input wire
  set padding {}
  set previous ""
  foreach point [get_property $worst points] {
    set point_pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $point_pin]
    set hold [expr {$cell ne "" && [string match hold* [get_name $cell]]}]
    set output [expr {[get_property $point_pin direction] eq "output"}]
    if {$hold && $output} {
      lappend padding [list [get_name $cell] [expr {[get_property $point arrival] - $previous}]]
    }
    if {!$hold || $output} {
      set previous [get_property $point arrival]
    }
  }
  set spare [expr {[get_property $worst slack] - $margin}]
  set spared 1
  foreach item [lreverse $padding] {
    lassign $item buffer delay
    dict set on_path $buffer 1
    if {$spared && $delay <= $spare} {
      set spare [expr {$spare - $delay}]
    } else {
      set spared 0
      dict set needed $buffer 1
    }
  }
}
set tally [dict create]
foreach class $classes {
  dict set tally $class {buffers 0 needed 0 surplus 0 off_path 0}
}
dict for {buffer class} $class_of {
  dict update tally $class counts {
    dict incr counts buffers
    if {[dict exists $needed $buffer]} {
      dict incr counts needed
    } elseif {[dict exists $on_path $buffer]} {
      dict incr counts surplus
    } else {
      dict incr counts off_path
    }
  }
}
if {[info exists ::env(HOLD_LIST)]} {
  set file [open $::env(HOLD_LIST) w]
  dict for {buffer class} $class_of {
    set verdict [expr {[dict exists $needed $buffer] ? "needed" : [dict exists $on_path $buffer] ? "surplus" : "off_path"}]
    puts $file "$buffer $class $verdict"
  }
  close $file
}
foreach class $classes {
  set counts [dict get $tally $class]
  if {[dict get $counts buffers] == 0} {
    continue
  }
  puts [format "NEED %s %-10s buffers %6d needed %6d surplus %6d off_worst_path %6d (margin %.1f ps)" \
    $stage $class [dict get $counts buffers] [dict get $counts needed] [dict get $counts surplus] \
    [dict get $counts off_path] $margin]
}

# worst hold at the fast corner and setup at the slow one, for each class of
# end that hold buffers pad
proc worst {delay scene to} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -to $to -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name != clk"]
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
puts "SLACK $stage sram_inputs hold_fast [worst min fast $sram_inputs] setup_slow [worst max slow $sram_inputs]"
puts "SLACK $stage scan_inputs hold_fast [worst min fast $scan_inputs] hold_slow [worst min slow $scan_inputs]"

# channels: the gap between two macros side by side that overlap in y by more
# than 10 um and stand at most 30 um apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach west $macros {
  set wbox [$west getBBox]
  set best ""
  foreach east $macros {
    set ebox [$east getBBox]
    set gap [expr {[$ebox xMin] - [$wbox xMax]}]
    set overlap [expr {min([$wbox yMax], [$ebox yMax]) - max([$wbox yMin], [$ebox yMin])}]
    if {$gap <= 0 || $gap > 30 * $dbu || $overlap < 10 * $dbu} {
      continue
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $east [expr {max([$wbox yMin], [$ebox yMin])}] [expr {min([$wbox yMax], [$ebox yMax])}]]
    }
  }
  if {$best ne ""} {
    lassign $best gap east ylo yhi
    lappend channels [list [$west getName] [$east getName] [$wbox xMax] $ylo [[$east getBBox] xMin] $yhi]
  }
}

# short name of a macro: engine and role, or the control block
proc short {name} {
  regsub {\.u_macro$} $name {} name
  regsub {^g_column\\?\[([0-9]+)\\?\]\.u_engine\.} $name {e\1.} name
  regsub {u_array_} $name {} name
  regsub {u_(landing|output)_buffer} $name {\1} name
  return [string map {\\ {}} $name]
}

set summary {}
foreach channel $channels {
  lassign $channel west east xlo ylo xhi yhi
  set area [expr {double($xhi - $xlo) * ($yhi - $ylo) / $dbu / $dbu}]
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set hold 0
  set by_class [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x < $xlo || $x > $xhi || $y < $ylo || $y > $yhi} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[is_hold $inst]} {
      incr hold
      set hold_area [expr {$hold_area + $size}]
      dict incr by_class [dict get $class_of [$inst getName]]
    }
  }
  puts [format "CHANNEL %s %-28s %-28s width %5.1f um height %5.1f um cells %5d density %5.1f%% hold %5d (%4.1f%% of the area) %s" \
    $stage [short $west] [short $east] [expr {($xhi - $xlo) / double($dbu)}] [expr {($yhi - $ylo) / double($dbu)}] \
    $cells [expr {100 * $cell_area / $area}] $hold [expr {100 * $hold_area / $area}] $by_class]
}
