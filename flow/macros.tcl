source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_ly [microns [$core yMin]]
set core_uy [microns [$core yMax]]
set plan [column_plan]

# control column: a stack's pins face east when it is the west one of a pair
set index 0
foreach stack [dict get $plan control] {
  lassign $stack x insts
  set y $core_ly
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
  }
  incr index
}

# engine columns: landing pair on the south edge, output pair on the north
# edge, each pair flipped so that read data leaves at the north end and both
# pin edges face the channel; the cache sits in the middle band with its pins
# on the channel's line
foreach engine [dict get $plan engines] {
  set x [dict get $plan engine_x $engine]
  set east_x [expr {$x + [dict get $plan column_width]}]
  foreach role {landing output} {
    lassign [dict get $plan engine_srams $engine $role] west east
    set height [microns [[$west getMaster] getHeight]]
    set width [microns [[$west getMaster] getWidth]]
    # place_macro puts the pins on M4 tracks and may move a macro up by half a
    # pitch, so the north pair starts one pitch low
    set y [expr {$role eq "landing" ? $core_ly : $core_uy - $height - 0.048}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation R180
    place_macro -macro_name [$east getName] -location [list [expr {$east_x - $width}] $y] -orientation MX
  }
  set cache [dict get $plan engine_srams $engine cache]
  set cache_height [microns [[$cache getMaster] getHeight]]
  set cache_width [microns [[$cache getMaster] getWidth]]
  set y [expr {($core_ly + $core_uy - $cache_height) / 2}]
  place_macro -macro_name [$cache getName] -location [list [expr {$x + $width - $cache_width}] $y] -orientation MY
}

# FIRM is the database's word for FIXED in DEF
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-60s %-16s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
  }
}
