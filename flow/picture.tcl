read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]

# signal pins by edge: count and span along the edge
set groups [dict create]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  set x [expr {[$box xCenter] / $dbu}]
  set y [expr {[$box yCenter] / $dbu}]
  if {$y - $die_ly < 1.0} {
    set side south
    set along $x
  } elseif {$die_uy - $y < 1.0} {
    set side north
    set along $x
  } elseif {$x - $die_lx < 1.0} {
    set side west
    set along $y
  } else {
    set side east
    set along $y
  }
  if {![dict exists $groups $side]} {
    dict set groups $side [list 0 $along $along]
  }
  lassign [dict get $groups $side] count low high
  dict set groups $side [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
}

# The viewer draws each pin's marker at a size that follows the view, and at
# the whole die the markers of the host and flit pins merge into large wedges
# beyond the north and south edges. The markers stay hidden; each edge's pins
# are drawn as a bar just outside the die instead. The labels of west and
# east pins stand outside the die too, where no macro covers them.
set margin 6.0
set side_margin 36.0
set bar 2.0
set resolution 0.1
set area [list [expr {$die_lx - $side_margin}] [expr {$die_ly - $margin}] [expr {$die_ux + $side_margin}] \
  [expr {$die_uy + $margin}]]
set labels {}
set bars {}
dict for {side group} $groups {
  lassign $group count low high
  switch $side {
    south { set box [list $low [expr {$die_ly - $bar}] $high $die_ly] }
    north { set box [list $low $die_uy $high [expr {$die_uy + $bar}]] }
    west { set box [list [expr {$die_lx - $bar}] $low $die_lx $high] }
    east { set box [list $die_ux $low [expr {$die_ux + $bar}] $high] }
  }
  lassign $box x0 y0 x1 y1
  lappend bars [format "rectangle %d,%d %d,%d" \
    [expr {round(($x0 - [lindex $area 0]) / $resolution)}] [expr {round(([lindex $area 3] - $y1) / $resolution)}] \
    [expr {round(($x1 - [lindex $area 0]) / $resolution)}] [expr {round(([lindex $area 3] - $y0) / $resolution)}]]
  set label_x [expr {$side eq "west" ? $die_lx - $bar - 1.0 : $side eq "east" ? $die_ux + $bar + 1.0 : ($low + $high) / 2}]
  set label_y [expr {$side eq "south" ? $die_ly + 1.0 : $side eq "north" ? $die_uy - 1.0 : ($low + $high) / 2}]
  set anchor [dict get {south {bottom center} north {top center} west {right center} east {left center}} $side]
  lappend labels [list $label_x $label_y "$count pins" $anchor]
  puts [format "picture: %d pins on the %s edge from %.1f to %.1f um" $count $side $low $high]
}

# the view needs the window, which draws cells only from about 0.1 um a
# pixel; the image is scaled down afterwards
set raw [file rootname $::env(IMAGE_FILE)]_full.png
set commands {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Shape Types/Pins} visible false
  gui::set_display_controls {Shape Types/Pin Names} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible false
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
}
foreach label $labels {
  lassign $label x y text anchor
  append commands "gui::add_label $x $y {$text} {$anchor} white 48\n"
}
append commands "save_image -area {$area} -resolution $resolution $raw\n"
gui::show $commands false

set draw {}
foreach box $bars {
  lappend draw -draw $box
}
exec magick $raw -fill #40c0ff {*}$draw -resize 1600x -colors 16 PNG8:$::env(IMAGE_FILE)
file delete $raw
