# The core's M8 straps run across the SRAMs, whose grids reach them through
# their own M7 straps. Should a strap's line have a gap between the net's
# first and last M9 strap (the core grid once stopped its M8 at every SRAM,
# and sign-off read drops of several volts behind the control column, run
# r06b), the gap is filled with M8 of the same width, and every M9 strap of
# the net that the fill crosses whole gets the core's via.
# Between two SRAMs stacked 0.58 um apart, the core grid keeps of each M7
# strap a sliver 32 nm long, between the two SRAM grids, with a cut to M8;
# the deck wants 44 nm (M7.W.5). No rail runs there, so the slivers go,
# with their cuts.
set block [ord::get_db_block]
set slivers 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set pieces {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box dy] < 1000} {
        lappend pieces $box
      }
    }
    foreach piece $pieces {
      set x0 [$piece xMin]
      set y0 [$piece yMin]
      set x1 [$piece xMax]
      set y1 [$piece yMax]
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
        }
      }
      odb::dbSBox_destroy $piece
      incr slivers
    }
  }
}
puts "pdn: $slivers M7 slivers removed between stacked SRAMs"

set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set lines [dict create]
  set straps {}
  set crossing ""
  foreach swire_any [[$block findNet $net] getSWires] {
    foreach box [$swire_any getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && $crossing eq "" && [string match via8_9_1600_1600_* [$via getName]]} {
          set crossing $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8" && [$box dy] == 1600 && [$box dx] > 1000} {
        dict lappend lines [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "M9" && [$box dx] == 1600} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$crossing eq ""} {
    error "pdn: no M8 to M9 via of the core grid on $net"
  }
  # the line runs from the first M9 strap of the net to the last
  set straps [lsort -integer -index 0 $straps]
  set west [lindex $straps 0 0]
  set east [lindex $straps end 1]
  set filled 0
  dict for {y segments} $lines {
    lappend segments [list $west $west] [list $east $east]
    set segments [lsort -integer -index 0 $segments]
    set reach [lindex $segments 0 1]
    foreach segment [lrange $segments 1 end] {
      lassign $segment start end
      if {$start > $reach} {
        odb::dbSBox_create $swire $m8 $reach [expr {$y - 800}] $start [expr {$y + 800}] STRIPE
        foreach strap $straps {
          lassign $strap left right
          if {$left >= $reach && $right <= $start} {
            odb::dbSBox_create $swire $crossing [expr {($left + $right) / 2}] $y STRIPE
          }
        }
        incr filled
      }
      set reach [expr {max($reach, $end)}]
    }
  }
  puts "pdn: $filled gaps filled in the M8 straps of $net"
}

# every M4 supply pin of every SRAM carries a via to an M5 strap of its net,
# and each rail of each SRAM reaches the core's M8: its M6 straps through
# cuts to its M7 straps, and those through cuts to M8; the count per SRAM
# goes to the reports
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach kind {via45 via67 via78 m6 m7} {
    set ::shapes($net,$kind) {}
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
        if {[string match -nocase via45* $name]} {
          lappend ::shapes($net,via45) $rect
        } elseif {[string match -nocase via6_7* $name]} {
          lappend ::shapes($net,via67) $rect
        } elseif {[string match -nocase via7_8* $name]} {
          lappend ::shapes($net,via78) $rect
        }
      } elseif {[[$box getTechLayer] getName] eq "M6" && [$box dx] >= 2000} {
        lappend ::shapes($net,m6) $rect
      } elseif {[[$box getTechLayer] getName] eq "M7" && [$box dx] == 288} {
        lappend ::shapes($net,m7) $rect
      }
    }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# straps of a net over an outline, and how many of them hold a cut of a kind
proc straps_up {net kind outline cuts} {
  set straps 0
  set up 0
  foreach strap $::shapes($net,$kind) {
    if {![overlaps $strap $outline]} {
      continue
    }
    incr straps
    foreach via $::shapes($net,$cuts) {
      if {[overlaps $via $strap]} {
        incr up
        break
      }
    }
  }
  return [list $up $straps]
}

set report [open $::env(REPORTS_DIR)/sram_supply.txt w]
puts $report [format "%-60s %-16s %-5s %s" instance master orient \
  "pins joined/total, M6 straps to M7 and M7 straps to M8 up/total, per rail"]
set misses 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set line [format "%-60s %-16s %-5s" [$inst getName] [$master getName] [$inst getOrient]]
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach net {VDD VSS} {
    set pins 0
    set joined 0
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        set pin [odb::Rect]
        $pin init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $pin
        set pin [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        incr pins
        foreach via $::shapes($net,via45) {
          if {[overlaps $via $pin] && [lindex $via 1] >= [lindex $pin 1] - 40 && [lindex $via 3] <= [lindex $pin 3] + 40} {
            incr joined
            break
          }
        }
      }
    }
    lassign [straps_up $net m6 $outline via67] m6_up m6_straps
    lassign [straps_up $net m7 $outline via78] m7_up m7_straps
    append line [format "  %s %d/%d %d/%d %d/%d" $net $joined $pins $m6_up $m6_straps $m7_up $m7_straps]
    if {$joined < $pins || $m6_up < $m6_straps || $m7_up < $m7_straps || $m6_straps == 0 || $m7_straps == 0} {
      incr misses
    }
  }
  puts $report $line
}
close $report

# each supply net must reach its pins as one piece
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: parts of $net do not reach its pins"
  }
}
if {$misses > 0} {
  error "pdn: $misses SRAM rails with an unjoined supply pin or strap, or no strap (reports/sram_supply.txt)"
}
