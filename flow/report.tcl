# timing at both corners, the loop on its own, the two clock trees at the
# crossing, cell counts and utilization of one stage
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] loop_nets.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

set stage $::env(REPORT_STAGE)
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set block [ord::get_db_block]
set placed [string match 3_* $stage]

if {!$placed} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $stage]} {
  # one read for each corner, or the fast corner keeps the slow wires
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string match 5_* $stage]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set reports $::env(REPORTS_DIR)
set summary [open $reports/${stage}_summary.txt w]
proc note {text} {
  upvar #0 summary summary
  puts $summary $text
  puts $text
}
proc ps {value} {
  return [format %.1f $value]
}

# worst and total negative slack of one kind of check at one corner
proc slacks {delay scene} {
  set worst ""
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr count
  }
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format "worst slack %.1f ps, total negative slack %.1f ps over %d ends" $worst $total $count]
}

# setup at the slow corner, hold at the fast one
note "stage $stage"
note "setup, slow corner: [slacks max slow]"
note "hold, fast corner: [slacks min fast]"
note "setup, fast corner: [slacks max fast]"
note "hold, slow corner: [slacks min slow]"
set fields {slew capacitance fanout}
set timing $reports/${stage}_timing.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 40 > $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields $fields >> $timing
report_checks -path_delay min -scenes fast -format end -group_path_count 40 >> $timing
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -fields $fields >> $timing

# the loop, by end, at the slow corner
set caches [loop_caches]
if {[llength $caches] == 0} {
  error "report: no cache found by *u_sequencer.u_cache.u_macro, so the loop cannot be timed"
}
set read_data [get_pins -of_objects $caches -filter "direction == output"]
set loop $reports/${stage}_loop.rpt
set file [open $loop w]
puts $file "loop: from the cache read data, by end, slow corner"
close $file
foreach {label ends} [loop_ends] {
  if {[llength $ends] == 0} {
    error "report: the loop has no $label pins"
  }
  set paths [find_timing_paths -path_delay max -scenes slow -through $read_data -to $ends -sort_by_slack]
  if {[llength $paths] == 0} {
    error "report: no path from the cache read data to the $label"
  }
  note "loop to the $label ([llength $ends] pins): worst slack [ps [get_property [lindex $paths 0] slack]] ps"
  set file [open $loop a]
  puts $file "\n== $label ([llength $ends] pins)"
  close $file
  report_checks -path_delay max -scenes slow -through $read_data -to $ends -format end -group_path_count 12 >> $loop
}
report_checks -path_delay max -scenes slow -through $read_data -group_path_count 3 -endpoint_path_count 1 \
  -fields $fields >> $loop

# no clock gate may take its enable from the cache read data
set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
set gated [find_timing_paths -path_delay max -scenes slow -through $read_data -to $enables -group_path_count 100]
note "clock gate enables reached from the cache read data: [llength $gated]"

# hold buffers between the cache read data and the loop's ends
set cone {}
foreach pin [get_fanout -from $read_data] {
  dict set cone [get_full_name [get_cells -of_objects $pin]] 1
}
set on_loop {}
foreach {label ends} [loop_ends] {
  foreach pin [get_fanin -to $ends] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [dict exists $cone [get_full_name $cell]] && [string match hold* [get_name $cell]]} {
      dict set on_loop [get_full_name $cell] 1
    }
  }
}
set on_end_nets 0
foreach net [loop_end_nets] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match hold* [get_name [get_cells -of_objects $pin]]]} {
      incr on_end_nets
    }
  }
}
note "hold buffers driving the loop's end nets: $on_end_nets; hold buffers anywhere between the cache read data and the loop's ends: [dict size $on_loop]"
set file [open $loop a]
puts $file "\nhold buffers between the cache read data and the loop's ends:"
foreach name [dict keys $on_loop] {
  set cell [get_cells $name]
  set in [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
  set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set loads [lmap pin [get_pins -of_objects $out -filter "direction == input"] {get_full_name $pin}]
  puts $file "  $name ([get_property $cell ref_name]) from $in to [lrange $loads 0 3]"
}
close $file

# where each engine's sequencer registers sit against its cache pins
set dbu [$block getDbUnitsPerMicron]
foreach cache [$block getInsts] {
  set name [$cache getName]
  set at [string first u_sequencer.u_cache [$cache getName]]
  if {![[$cache getMaster] isBlock] || $at < 0} {
    continue
  }
  set prefix [string range $name 0 [expr {$at + [string length u_sequencer.] - 1}]]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  set box [[$cache findITerm {addr_in[0]}] getBBox]
  note [format "%s: %d registers, centroid %.1f %.1f um, cache address pins at %.1f %.1f um" \
    [string range $prefix 0 end-1] $count [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# clock trees: latency at the registers of each clock, and at the registers
# on either side of the crossing
if {!$placed} {
  set crossing [crossing_pins]
  set crossing_mean [dict create]
  set trees $reports/${stage}_clocks.rpt
  set file [open $trees w]
  foreach clock {clk axil_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
    foreach corner {slow fast} {
      set times [lmap pin $pins {rise_arrival $pin $corner}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set line [format "%-8s %-4s registers %6d, latency mean %.1f ps, least %.1f, most %.1f, spread %.1f" \
        $clock $corner [llength $times] $mean $least $most [expr {$most - $least}]]
      puts $file $line
      note $line
      set on_crossing [lmap pin [dict values [dict get $crossing $clock]] {rise_arrival $pin $corner}]
      dict set crossing_mean $clock $corner [expr {[tcl::mathop::+ {*}$on_crossing] / [llength $on_crossing]}]
      set line [format "%-8s %-4s crossing registers %4d, latency mean %.1f ps, least %.1f, most %.1f" \
        $clock $corner [llength $on_crossing] [dict get $crossing_mean $clock $corner] \
        [tcl::mathfunc::min {*}$on_crossing] [tcl::mathfunc::max {*}$on_crossing]]
      puts $file $line
      note $line
    }
  }
  foreach corner {slow fast} {
    set line [format "crossing, %s corner: clk minus axil_clk insertion delay %.1f ps" $corner \
      [expr {[dict get $crossing_mean clk $corner] - [dict get $crossing_mean axil_clk $corner]}]]
    puts $file $line
    note $line
  }
  close $file
  report_clock_skew -setup >> $trees
  report_clock_skew -hold >> $trees
}

# cells by kind; taps, endcaps and fill are no cells of the design
set counts [dict create]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  switch -glob -- [$master getName] {
    TAPCELL* { set kind tap }
    FILLER* - DECAP* { set kind fill }
    fakeram* { set kind macro }
    SDF* - DFF* { set kind flop }
    ICG* { set kind clock_gate }
    BUF* - HB* {
      set kind buffer
      if {[string match hold* $name]} {
        set kind hold_buffer
      } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match *clk*buf* $name]} {
        set kind clock_buffer
      }
    }
    INV* {
      set kind [expr {[string match clk* $name] ? "clock_inverter" : "inverter"}]
    }
    TIE* { set kind tie }
    default { set kind logic }
  }
  dict incr counts $kind
  switch $kind {
    macro { set macro_area [expr {$macro_area + $area}] }
    tap { set tap_area [expr {$tap_area + $area}] }
    fill { }
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
foreach kind {flop clock_gate buffer inverter tie logic} {
  if {[dict exists $counts $kind]} {
    incr cells [dict get $counts $kind]
  }
}
note "standard cells without taps, fill, clock tree and hold buffers: $cells"
dict for {kind count} $counts {
  note [format "  %-15s %8d" $kind $count]
}
note [format "cell area %.1f um2, macro area %.1f um2, taps %.1f um2, core %.1f um2, utilization %.1f%% (cells and macros), %.1f%% (with taps)" \
  $cell_area $macro_area $tap_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
close $summary
