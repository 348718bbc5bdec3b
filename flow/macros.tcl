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
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + 0.54}]
  }
  incr index
}

# engine columns: landing pair on the south edge, output pair on the north
# edge, each pair flipped so that read data leaves at the north end and both
# pin edges face the channel
foreach engine [dict get $plan engines] {
  set x [dict get $plan engine_x $engine]
  set column_width [dict get $plan column_width]
  set pair_width [dict get $plan pair_width]
  set cache [dict get $plan engine_srams $engine cache]
  set cache_height [microns [[$cache getMaster] getHeight]]
  set cache_width [microns [[$cache getMaster] getWidth]]
  set west [expr {[lsearch [dict get $plan engines] $engine] < [dict get $plan west_count]}]

  # stacked: the cache sits in the middle band with its pins on the
  # channel's line. beside: the cache stands on the south edge at the far
  # end of the column from the pair, west of it for the engines west of
  # the spine, with its pins facing the rows between it and the pair
  if {[dict get $plan layout] eq "stacked"} {
    set pair_x $x
    set cache_x [expr {$x + ($pair_width - [dict get $plan channel]) / 2 - $cache_width}]
    set cache_y [expr {($core_ly + $core_uy - $cache_height) / 2}]
    set cache_orient MY
  } elseif {$west} {
    set pair_x [expr {$x + $column_width - $pair_width}]
    set cache_x $x
    set cache_y $core_ly
    set cache_orient MY
  } else {
    set pair_x $x
    set cache_x [expr {$x + $column_width - $cache_width}]
    set cache_y $core_ly
    set cache_orient R0
  }

  foreach role {landing output} {
    lassign [dict get $plan engine_srams $engine $role] west_sram east_sram
    set height [microns [[$west_sram getMaster] getHeight]]
    set width [microns [[$west_sram getMaster] getWidth]]
    # place_macro puts the pins on M4 tracks and may move a macro up by half a
    # pitch, so the north pair starts one pitch low
    set y [expr {$role eq "landing" ? $core_ly : $core_uy - $height - 0.048}]
    place_macro -macro_name [$west_sram getName] -location [list $pair_x $y] -orientation R180
    place_macro -macro_name [$east_sram getName] -location [list [expr {$pair_x + $pair_width - $width}] $y] -orientation MX
  }
  place_macro -macro_name [$cache getName] -location [list $cache_x $cache_y] -orientation $cache_orient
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
