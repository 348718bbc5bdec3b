# every M4 supply pin of every SRAM carries a via to an M5 strap of its net,
# and each rail of each SRAM reaches M9 through a stack on one of its M6
# straps; the count per SRAM goes to the reports
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach kind {via45 stack m6} {
    set shapes($net,$kind) {}
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
        if {[string match -nocase via45* $name]} {
          lappend shapes($net,via45) $rect
        } elseif {[string match -nocase via8_9* $name]} {
          lappend shapes($net,stack) $rect
        }
      } elseif {[[$box getTechLayer] getName] eq "M6" && [$box dx] >= 2000} {
        lappend shapes($net,m6) $rect
      }
    }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set report [open $::env(REPORTS_DIR)/sram_supply.txt w]
puts $report [format "%-60s %-16s %-5s %s" instance master orient "pins joined/total, M6 straps up/total per rail"]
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
        foreach via $shapes($net,via45) {
          if {[overlaps $via $pin] && [lindex $via 1] >= [lindex $pin 1] - 40 && [lindex $via 3] <= [lindex $pin 3] + 40} {
            incr joined
            break
          }
        }
      }
    }
    set straps 0
    set up 0
    foreach strap $shapes($net,m6) {
      if {![overlaps $strap $outline]} {
        continue
      }
      incr straps
      foreach via $shapes($net,stack) {
        if {[overlaps $via $strap]} {
          incr up
          break
        }
      }
    }
    append line [format "  %s %d/%d %d/%d" $net $joined $pins $up $straps]
    if {$joined < $pins || $up == 0} {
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
  error "pdn: $misses SRAM rails with an unjoined supply pin or no stack to M9 (reports/sram_supply.txt)"
}
