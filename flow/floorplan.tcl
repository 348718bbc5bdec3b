source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, with each flop counted at the size of the scan flop that
# replaces it after the floorplan
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set caches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[lindex [sram_role $inst] 0] eq "cache"} {
      incr caches
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavor]} {
    set scan_master [$db findMaster SDF${edge}${size}_$flavor]
    if {$scan_master ne "NULL"} {
      set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
  }
}

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# The outline is the one fixed at the RTL freeze: 486 rows of 10,935 sites,
# which the frozen RTL filled to 56% and which later RTL fills further but
# never grows. Sized from the synthesized area as before, release 1.1's
# landing stage and ahead registers grew the die to 605.394 x 138.240 um
# (run r11f). The even row count keeps the top and bottom rails on one net.
set rows 486
set core_height [expr {$rows * $row_height}]
set core_width [expr {10935 * $site_width}]

set layout [column_layout $caches]
set needed [layout_height $layout]
if {$core_height < $needed} {
  error [format "floorplan: the core is %.2f um tall, under the %.1f um that %d engine columns with the %s layout need; the synthesized area (%.0f um2 of cells, %.0f um2 of scan growth, %.0f um2 of macros) is too small for this floorplan" \
    $core_height $needed $caches $layout $cell_area $scan_growth $macro_area]
}

set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2 and %.1f um2 of scan growth, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.1f%%, %d engines, %s layout" \
  $cell_area $scan_growth $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}] $caches $layout]
