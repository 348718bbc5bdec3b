# Each engine's sequencer and loop stack go into the rows that its cache's
# pin edge faces, between the cache and the landing pair, so that the loop's
# wires from the read data back to the address pins stay short. Only the
# named cells join (registers and clock gates); the logic between them and
# the cache follows by its nets. Other cells may share the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach cache [$block getInsts] {
  set name [$cache getName]
  set at [string first u_sequencer.u_cache $name]
  if {![[$cache getMaster] isBlock] || $at < 0} {
    continue
  }
  set prefix [string range $name 0 [expr {$at + [string length u_sequencer.] - 1}]]
  set box [$cache getBBox]

  # the pins are on the east edge when the cache is mirrored
  set east [expr {[$cache getOrient] in {MY R180}}]
  set reach [$core xMax]
  if {!$east} {
    set reach [$core xMin]
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {![[$other getMaster] isBlock] || $other eq $cache
        || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$east && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [$other_box xMin])}]
    } elseif {!$east && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {max($reach, [$other_box xMax])}]
    }
  }
  if {$east} {
    lassign [list [$box xMax] $reach] x0 x1
  } else {
    lassign [list $reach [$box xMin]] x0 x1
  }
  # the band's whole height, or up to a macro that stands above it
  set y0 [$core yMin]
  set y1 [$core yMax]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] && [$other_box yMin] > [$box yMax]
        && [$other_box xMax] > $x0 && [$other_box xMin] < $x1} {
      set y1 [expr {min($y1, [$other_box yMin] - $dbu)}]
    }
  }

  set label [string map {[ "" ] "" . _ \\ ""} [string range $prefix 0 end-1]]
  set region [odb::dbRegion_create $block $label]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $label]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "sequencer region %s: %d cells in %.1f %.1f %.1f %.1f um" $label $members \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
