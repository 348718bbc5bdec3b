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

# the column plan as a dict:
#   engines          engine indices, west to east
#   engine_x         engine -> west edge of its column
#   engine_srams     engine -> role -> instances, in bit order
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

  # control SRAMs in stacks as tall as the core: the store banks first, then the queues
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
    set height [expr {$height + $macro_height}]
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

  # engine columns: two 64x256 SRAMs side by side and a channel of 15.5 um
  set sram_width [microns [[[lindex [dict get $engine_srams [lindex $engines 0] landing] 0] getMaster] getWidth]]
  set column_width [expr {2 * $sram_width + 15.5}]
  set west_count [expr {($count + 1) / 2}]
  set spine_width [expr {$core_ux - $control_ux - $count * $column_width}]
  if {$spine_width < 40.0} {
    error [format "columns: the spine is %.1f um wide, too narrow for the host and flit ports; the core needs to be wider" $spine_width]
  }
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

  return [dict create engines $engines engine_x $engine_x engine_srams $engine_srams \
    column_width $column_width control $placed control_x [list $core_lx $control_ux] spine_x $spine_x]
}
