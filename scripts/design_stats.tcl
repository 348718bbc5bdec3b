# openroad -exit scripts/design_stats.tcl, with DEF and FLOW_HOME in the
# environment; prints the threshold mix, the clock gating and the utilization
# of one layout

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# threshold mix of the standard cells, fill and taps left out
set count [dict create L 0 SL 0 R 0]
set share [dict create L 0.0 SL 0.0 R 0.0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area $master]}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    puts "STATS FAIL: cell $name of [$inst getName] has no threshold flavor"
    exit 1
  }
  dict incr count $flavor
  dict set share $flavor [expr {[dict get $share $flavor] + [area $master]}]
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match ICG* $name]} {
    lappend gates $inst
  }
}
set total [expr {[dict get $count L] + [dict get $count SL] + [dict get $count R]}]
foreach flavor {SL L R} {
  puts [format "threshold %-3s %7d cells %5.1f%%, %8.1f um2 %5.1f%% of the cell area" $flavor [dict get $count $flavor] \
    [expr {100.0 * [dict get $count $flavor] / $total}] [dict get $share $flavor] \
    [expr {100.0 * [dict get $share $flavor] / $cell_area}]]
}

# flops behind each clock gate, through the buffers of its own tree
proc sinks {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isClocked]} {
      if {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        incr flops
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr flops [sinks [$out getNet]]
        }
      }
    }
  }
  return $flops
}
set gated 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
  }
}
foreach gate $gates {
  set out [$gate findITerm GCLK]
  if {[$out getNet] ne "NULL"} {
    incr gated [sinks [$out getNet]]
  }
}
puts [format "clock gates %d, gated registers %d of %d (%.1f%%)" [llength $gates] $gated $flops \
  [expr {100.0 * $gated / $flops}]]

# utilization of the core, cells and macros over the core's area
set core [$block getCoreArea]
set rows [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cell area %.1f um2, macro area %.1f um2, taps %.1f um2, core %.1f um2, utilization %.1f%%, %.1f%% with taps" \
  $cell_area $macro_area $tap_area $rows [expr {100.0 * ($cell_area + $macro_area) / $rows}] \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $rows}]]
puts "STATS DONE"
