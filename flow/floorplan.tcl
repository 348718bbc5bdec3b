set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at 56% utilization and about 4.5 times as wide as tall
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / 0.56}]

# an even number of rows, so that the top and bottom rails belong to one net
set rows [expr {2 * int(ceil(sqrt($core_area / 4.5) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]

if {$core_height < 150.0} {
  error [format "floorplan: the core is %.2f um tall, under the 150 um that an engine column's stack of SRAMs needs; the synthesized area (%.0f um2 of cells, %.0f um2 of macros) is too small for this floorplan" \
    $core_height $cell_area $macro_area]
}

set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
