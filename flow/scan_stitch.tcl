# 32 chains by location, each of one clock: a chain runs east along the lower
# half of its band of rows and back west along the upper half, so both of its
# ends lie on the west edge
set block [ord::get_db_block]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk axil_clk}} {
    error "scan stitch: [$inst getName] is clocked from no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $x $y $inst]
}

set chains 32
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach clock {clk axil_clk} {
  if {![dict exists $flops $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set flop_count($clock) [llength [dict get $flops $clock]]
}
set axil_chains [expr {max(1, round($chains * double($flop_count(axil_clk)) / ($flop_count(clk) + $flop_count(axil_clk))))}]
set plan [list clk [expr {$chains - $axil_chains}] axil_clk $axil_chains]

# a net that nothing reads loses its tie cell or buffer, and so on backwards
proc drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_unread $input
  }
}

# chains of each clock in bands of equal count, lowest band first; the
# AXI4-Lite chains take the highest indices, next to their pins
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain clock flops scan_in scan_out; each flop inverts its scan data (QN only)"
set index 0
set order {}
foreach {clock count} $plan {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set size [expr {double([llength $members]) / $count}]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {round($band * $size)}]
    set last [expr {round(($band + 1) * $size) - 1}]
    set members_in_band [lrange $members $first $last]
    set half [expr {[llength $members_in_band] / 2}]
    set outward [lsort -integer -index 0 [lrange $members_in_band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 0 [lrange $members_in_band $half end]]
    lappend order [list $index $clock [lmap item [concat $outward $back] {lindex $item 2}]]
    incr index
  }
}

foreach chain $order {
  lassign $chain index clock members
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $previous
  }
  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the scan output was tied low; it now gets a buffer of its own beside the
  # pin, so that the port drives no flop's output net
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    drop_unread $old
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  set output [odb::dbNet_create $block scan_out_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  $scan_out connect $output
  set pin_box [$scan_out getBBox]
  $buffer setLocation [expr {[$core xMin] + 2 * $row_height}] \
    [expr {[$pin_box yMin] - ([$pin_box yMin] - [$core yMin]) % $row_height}]
  $buffer setPlacementStatus PLACED
  global_connect

  puts $report "chain $index $clock [llength $members] [$scan_in getName] [$scan_out getName]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "scan stitch: [llength $order] chains, [dict get $plan clk] on clk and [dict get $plan axil_clk] on axil_clk"
