# the SRAMs by role, and the x span of each column of the floorplan

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# {role engine} of one SRAM instance, from its master and its name
proc sram_role {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  # the engine index stands in the path level that names the engine, or in
  # the generate block just above it
  set engine -1
  if {![regexp -nocase {engine[^0-9.]*([0-9]+)} $name -> engine]} {
    regexp -nocase {([0-9]+)[^.]*\.[^.]*engine} $name -> engine
  }
  switch -glob -- $master {
    fakeram7_64x256 {
      if {[regexp -nocase {land} $name]} {
        set role landing
      } elseif {[regexp -nocase {out|flit} $name]} {
        set role output
      } else {
        error "columns: SRAM $name is neither a landing nor an output buffer by its name"
      }
    }
    fakeram_256x64 {
      set role [expr {$engine >= 0 ? "cache" : "store"}]
    }
    fakeram_256x128 {
      set role desc_queue
    }
    fakeram7_256x32 {
      set role cpl_queue
    }
    default {
      error "columns: macro $name has an unknown master $master"
    }
  }
  if {$role in {landing output cache} && $engine < 0} {
    error "columns: SRAM $name has no engine index in its name"
  }
  return [list $role $engine]
}

# from six engines on an engine column stacks its five SRAMs; with fewer the
# core is shorter than that stack, and the cache stands beside the landing pair
proc column_layout {engine_count} {
  return [expr {$engine_count >= 6 ? "stacked" : "beside"}]
}

# Least core height of each layout: the stack of 46.8 + 42.0 + 46.8 um with
# room for rows, or the landing and output rows, their row halos and a band
# between them. Over the SRAMs only M6 runs across a column, so the buses
# that cross the west columns (response 515, flit chain 539, dispatch 108 and
# copy 76 bits) need a band of 1,238 / 48 tracks a micron, about 26 um.
proc layout_height {layout} {
  if {$layout eq "stacked"} {
    return 150.0
  }
  return [expr {2 * 46.8 + 2 * 1.0 + 26.0}]
}

# the column plan as a dict:
#   layout           stacked or beside
#   engines          engine indices, west to east
#   engine_x         engine -> west edge of its column
#   engine_srams     engine -> role -> instances, in bit order
#   column_width     width of an engine column
#   pair_width       width of a landing or output pair and its channel
#   channel          width of the channel between the SRAMs of a pair
#   control          stacks of control SRAMs, west to east, each {x {instances}}
#   control_x, spine_x   {west east} of the control column and the spine
proc column_plan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_lx [microns [$core xMin]]
  set core_ux [microns [$core xMax]]
  set core_height [microns [$core dy]]

  set control {}
  set engine_srams [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [sram_role $inst] role engine
    if {$engine >= 0} {
      set members {}
      if {[dict exists $engine_srams $engine $role]} {
        set members [dict get $engine_srams $engine $role]
      }
      dict set engine_srams $engine $role [linsert $members end [list [$inst getName] $inst]]
    } else {
      lappend control [list [lsearch {store desc_queue cpl_queue} $role] [$inst getName] $inst]
    }
  }
  set engines [lsort -integer [dict keys $engine_srams]]
  set count [llength $engines]
  if {$count == 0} {
    error "columns: no engine SRAMs found"
  }
  foreach engine $engines {
    foreach {role expected} {landing 2 output 2 cache 1} {
      set found [expr {[dict exists $engine_srams $engine $role] ? [llength [dict get $engine_srams $engine $role]] : 0}]
      if {$found != $expected} {
        error "columns: engine $engine has $found $role SRAMs, not $expected"
      }
      # the low half of a word goes west
      set sorted [lsort -dictionary -index 0 [dict get $engine_srams $engine $role]]
      set sorted [lsort -integer -index 2 [lmap item $sorted {
        linsert $item end [expr {[regexp -nocase {low} [lindex $item 0]] ? 0 : [regexp -nocase {high} [lindex $item 0]] ? 2 : 1}]
      }]]
      dict set engine_srams $engine $role [lmap item $sorted {lindex $item 1}]
    }
  }

  # control SRAMs in stacks as tall as the core: the store banks first, then
  # the queues; the macros of a stack stand two rows apart, since the router
  # could not reach a pin next to an abutting neighbour
  set control [lsort -integer -index 0 [lsort -dictionary -index 1 $control]]
  set stacks {}
  set stack {}
  set height 0.0
  foreach item $control {
    set inst [lindex $item 2]
    set macro_height [microns [[$inst getMaster] getHeight]]
    if {[llength $stack] > 0 && $height + $macro_height > $core_height} {
      lappend stacks $stack
      set stack {}
      set height 0.0
    }
    lappend stack $inst
    set height [expr {$height + $macro_height + 0.54}]
  }
  if {[llength $stack] > 0} {
    lappend stacks $stack
  }

  # stacks face each other in pairs across a channel, and pairs stand 2 um
  # apart; the strips at either side hold the logic next to the west pins and
  # next to engine 0
  set strip 12.0
  set channel 12.0
  set x [expr {$core_lx + $strip}]
  set placed {}
  set index 0
  foreach stack $stacks {
    set width 0.0
    foreach inst $stack {
      set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
    }
    lappend placed [list $x $stack]
    set x [expr {$x + $width + ($index % 2 == 0 ? $channel : 2.0)}]
    incr index
  }
  set control_ux [expr {$x + $strip}]

  # A stack narrower than the M9 pitch and a strap can stand between the two
  # straps of one rail, and its SRAM grid then has no way up on that rail.
  # Such a stack moves east until a whole M9 strap of each rail crosses it.
  # The straps are those of flow/pdn.tcl: 1.6 um wide, VDD from 0.01 um and
  # VSS from 5.41 um in every 10.8 um of the die.
  set shifted {}
  foreach item $placed {
    lassign $item x stack
    set width 0.0
    foreach inst $stack {
      set width [expr {max($width, [microns [[$inst getMaster] getWidth]])}]
    }
    for {set shift 0.0} {$shift < 10.8} {set shift [expr {$shift + 0.054}]} {
      set crossed 0
      foreach start {0.01 5.41} {
        set first [expr {ceil(($x + $shift + 0.3 - $start) / 10.8) * 10.8 + $start}]
        if {$first + 1.6 <= $x + $shift + $width - 0.3} {
          incr crossed
        }
      }
      if {$crossed == 2} {
        break
      }
    }
    lappend shifted [list [expr {$x + $shift}] $stack]
  }
  set placed $shifted

  # A pair is two 64x256 SRAMs side by side across a channel, 15.5 um wide in
  # a stacked column. Beside a cache the channel widens to 24 um: it holds the
  # pair's registers, the response stage and the hold cells of the SRAM
  # inputs, and faces 1,024 data pins, each SRAM's 256 write data pins within
  # 12.3 um of its edge. The band between the cache and the pair keeps the
  # rest of the column's width.
  set first [lindex $engines 0]
  set sram_width [microns [[[lindex [dict get $engine_srams $first landing] 0] getMaster] getWidth]]
  set cache_width [microns [[[dict get $engine_srams $first cache] getMaster] getWidth]]
  set layout [column_layout $count]
  set pair_channel [expr {$layout eq "stacked" ? 15.5 : 24.0}]
  set pair_width [expr {2 * $sram_width + $pair_channel}]

  if {$layout eq "stacked"} {
    # the spine takes what the columns leave
    set column_width $pair_width
    set spine_width [expr {$core_ux - $control_ux - $count * $column_width}]
    if {$spine_width < 40.0} {
      error [format "columns: the spine is %.1f um wide, too narrow for the host and flit ports; the core needs to be wider" $spine_width]
    }
  } else {
    # the spine is as wide as the longer of its pin rows plus 4 um on each
    # side, and the columns share the rest; each holds a pair, the cache,
    # and a band of rows between them for the sequencer
    set south 0
    set north 0
    foreach term [$block getBTerms] {
      set port [$term getName]
      if {[string match host_* $port] || $port eq "clk"} {
        incr south
      } elseif {[string match m_axis_* $port]} {
        incr north
      }
    }
    set spine_width [expr {max($south * 3 * 0.048, $north * 2 * 0.064) + 2 * 4.0}]
    set column_width [expr {($core_ux - $control_ux - $spine_width) / $count}]
    set band [expr {$column_width - $pair_width - $cache_width}]
    if {$band < 20.0} {
      error [format "columns: an engine column is %.1f um wide, which leaves %.1f um between its pair and its cache, under the 20 um that the sequencer needs; the core needs to be wider" \
        $column_width $band]
    }
  }

  set west_count [expr {($count + 1) / 2}]
  set engine_x [dict create]
  set x $control_ux
  foreach engine $engines {
    if {[dict size $engine_x] == $west_count} {
      set spine_x [list $x [expr {$x + $spine_width}]]
      set x [expr {$x + $spine_width}]
    }
    dict set engine_x $engine $x
    set x [expr {$x + $column_width}]
  }
  if {$west_count == $count} {
    set spine_x [list $x [expr {$x + $spine_width}]]
  }

  return [dict create layout $layout engines $engines engine_x $engine_x engine_srams $engine_srams \
    column_width $column_width pair_width $pair_width channel $pair_channel west_count $west_count \
    control $placed control_x [list $core_lx $control_ux] spine_x $spine_x]
}
