source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/loop_nets.tcl

load_design [file tail $::env(ECO_BASE_ODB)] [file tail $::env(ECO_BASE_SDC)]
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(ECO_OUT)
source $::env(ECO_PATCH)

# names as the netlist writes them; the database escapes brackets that are
# part of a name
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list [escaped $name] $name] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list [escaped $name] $name] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {[string match eco_* $name]} {
    return [odb::dbNet_create $block $name]
  }
  error "eco: no net $name"
}

proc find_iterm {inst pin} {
  foreach candidate [list $pin [escaped $pin]] {
    set iterm [$inst findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "eco: no pin $pin on [$inst getName]"
}

proc connect {inst pin name} {
  set iterm [find_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $name]
}

proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# base counts
set base_cells 0
set base_names [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  dict set base_names [$inst getName] 1
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr base_cells
  }
}

# cells that the base lacks: the patch's and the repairs' own
proc new_cells {} {
  upvar #0 base_names base_names
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $base_names [$inst getName]] && ![is_filler $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}
puts "eco: base [$block getName], $base_cells standard cells"

# fill leaves the rows, and is placed again at the end
set fillers 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers filler and decap cells removed"

# The base keeps the loop's nets untouchable for its repairs. The marks are
# lifted while the patch connects to them and put back before the database
# is written.
set marked_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend marked_nets [$net getName]
    $net setDoNotTouch 0
  }
}
set marked_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
puts "eco: [llength $marked_nets] untouchable nets and [llength $marked_cells] untouchable cells in the base"

global_route -start_incremental

# gates and registers
set touched [dict create]
set added {}
foreach item [concat $patch_instances $patch_flops] {
  set pins [lindex $item end]
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[string match eco_* $name]} {
    set inst [odb::dbInst_create $block $master $name]
  } else {
    set inst [odb::dbInst_create $block $master [escaped $name]]
  }
  lappend added $inst
  foreach {pin net} $pins {
    if {$net eq "None" || $pin eq "CLK" && [lsearch -exact $patch_flops $item] >= 0} {
      continue
    }
    connect $inst $pin $net
    dict set touched [[find_net $net] getName] 1
  }
}

# base pins moved to the new nets
foreach move $patch_moves {
  lassign $move inst_name pin net
  set inst [find_inst $inst_name]
  set iterm [find_iterm $inst $pin]
  dict set touched [[$iterm getNet] getName] 1
  connect $inst $pin $net
  dict set touched [[find_net $net] getName] 1
}
puts "eco: [llength $added] cells added, [llength $patch_moves] pins moved"

# The centre of the placed drivers of an instance's inputs and the placed
# loads of its outputs. The other loads of an input net may lie anywhere: a
# cache read bit reaches 27 registers across its engine, and with them in the
# centre (run r09c) the count field's first gates sat up to 54 um from the
# cache pins, which put 67 ps of wire on the loop.
proc neighbor_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced] || !$output && ![$other isOutputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [$peer getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# registers go beside the base register of their clock gate whose name is
# closest to theirs
proc common_prefix {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  return $length
}

# clock nets below a clock gate, through the tree's buffers and inverters
proc clock_leaves {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        incr sinks
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# the most sinks on any leaf of the base tree, the room of a leaf
set most_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      incr sinks
    }
  }
  set most_sinks [expr {max($most_sinks, $sinks)}]
}
puts "eco: at most $most_sinks registers on a clock leaf of the base"

# scan chains
set handle [open $::env(ECO_CHAINS)]
set chain_header [dict create]
set chains [dict create]
set chain_of [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index clock count scan_in scan_out]} {
    set current $index
    dict set chain_header $index [list $clock $scan_in $scan_out]
    dict set chains $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $current $name
    dict set chain_of $name $current
  }
}
close $handle

set flop_report {}
foreach item $patch_flops {
  lassign $item name master_name gate_name
  set flop [find_inst $name]
  set gate [find_inst $gate_name]
  set leaves [clock_leaves $gate]

  # anchor register: same gate, longest shared name
  set anchor ""
  set best -1
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_register $inst] || $inst eq $flop} {
        continue
      }
      set shared [common_prefix [$inst getName] [$flop getName]]
      if {$shared > $best} {
        set best $shared
        set anchor $inst
      }
    }
  }
  if {$anchor eq ""} {
    error "eco: no register under [$gate getName]"
  }
  lassign [$anchor getLocation] ax ay
  $flop setLocation $ax $ay
  $flop setPlacementStatus PLACED
  set enable [$flop findITerm SE]
  $enable disconnect
  $enable connect [[$anchor findITerm SE] getNet]

  # nearest leaf with room
  set chosen ""
  foreach leaf [lsort -integer -index 1 $leaves] {
    lassign $leaf net sinks
    if {$sinks >= $most_sinks} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set length [distance $driver $ax $ay]
    if {$chosen eq "" || $length < [lindex $chosen 1]} {
      set chosen [list $net $length $sinks]
    }
  }
  if {$chosen eq ""} {
    error "eco: no leaf below [$gate getName] has room"
  }
  set leaf [lindex $chosen 0]
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $leaf
  dict set touched [$leaf getName] 1

  # scan: after the nearest register of the same leaf
  set previous ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $flop || ![dict exists $chain_of [$inst getName]]} {
      continue
    }
    if {$previous eq "" || [distance $inst $ax $ay] < [distance $previous $ax $ay]} {
      set previous $inst
    }
  }
  if {$previous eq ""} {
    error "eco: no chained register on leaf [$leaf getName]"
  }
  set index [dict get $chain_of [$previous getName]]
  set members [dict get $chains $index]
  set position [lsearch -exact $members [$previous getName]]
  if {$position == [llength $members] - 1} {
    set next_pin [[$block findInst scan_out_buffer_$index] findITerm A]
  } else {
    set next_pin [[find_inst [string map {\\ {}} [lindex $members [expr {$position + 1}]]]] findITerm SI]
  }
  set link [$next_pin getNet]
  [$flop findITerm SI] connect $link
  $next_pin disconnect
  $next_pin connect [[$flop findITerm QN] getNet]
  dict set touched [$link getName] 1
  dict set chains $index [linsert $members [expr {$position + 1}] [$flop getName]]
  dict set chain_of [$flop getName] $index
  lappend flop_report [list [$flop getName] [$leaf getName] [lindex $chosen 2] [lindex $chosen 1] $index \
    [$previous getName]]
}

# gates beside their neighbors, nearest first
set pending [lmap inst $added {expr {[$inst isPlaced] ? [continue] : $inst}}]
for {set pass 0} {$pass < 8 && [llength $pending] > 0} {incr pass} {
  set left {}
  foreach inst $pending {
    set centre [neighbor_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending] > 0} {
  error "eco: [llength $pending] cells have no placed neighbor"
}

# legalize the new cells only
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
check_placement

# new chains
set handle [open $out/scan_chains.txt w]
puts $handle "# chain clock flops scan_in scan_out; each flop inverts its scan data (QN only)"
dict for {index header} $chain_header {
  lassign $header clock scan_in scan_out
  set members [dict get $chains $index]
  puts $handle "chain $index $clock [llength $members] $scan_in $scan_out"
  foreach name $members {
    puts $handle "  $name"
  }
}
close $handle
foreach row $flop_report {
  lassign $row name leaf sinks length index previous
  puts "eco: register $name on leaf $leaf ($sinks sinks, driver at [format %.1f [expr {$length / 1000.0}]] um), chain $index after $previous"
}

set_dont_use $::env(DONT_USE_CELLS)

# hold: buffers go only on new nets and on the scan links that the new
# registers split; setup waits for the extracted wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fixed_cells [lmap inst [$block getInsts] {expr {[lsearch -exact $added $inst] < 0 ? [$inst getName] : [continue]}}]
set_dont_touch [get_cells $fixed_cells]
set open_nets [dict keys $touched]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $open_nets]
set_dont_touch [loop_nets]
# 4 ps, as in the flow's closing repair, because this one too runs on the routed database
repair_timing -hold -hold_margin 4

# Slew and load of the new nets: the long wire from one staged copy reached
# 0.93 ns of slew and 64 fF at SS in the ECO's first sign-off run (r08). Only
# the new nets are open to the repair, and only the new cells move.
repair_design -slew_margin 20 -cap_margin 20
set fresh [new_cells]
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fresh $inst] < 0 && [$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# nets that the patch or the repair touched lose their wires
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] || [string match net* [$net getName]] && [$net getWire] eq "NULL"} {
    dict set touched [$net getName] 1
  }
}
puts "eco: $rerouted routed nets opened, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# fill, parasitics and results
filler_placement $::env(FILL_CELLS)
check_placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/round_1.spef

# Second round on the extracted wires: logic cells of the base on the paths
# that miss setup take the faster threshold of the same footprint, which
# needs no new wires. Clock, register, hold and tie cells keep theirs. A path
# within 15 ps of the clock counts as missing: on run r09c the flow's
# extraction and sign-off's differed by 11 ps at the cache address (-16.3
# against -5.5 ps), and in attempt r09b-e7 the swaps stopped at +3.5 ps.
set setup_margin 15 ;# ps, the libraries' time unit
foreach corner {slow fast} {
  read_spef -corner $corner $out/round_1.spef
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set swapped [dict create]
for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 2000 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      # a port on the path has no cell
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|CKINV|HB|TIE|fakeram)} $master] || ![string match *_ASAP7_75t_L $master]} {
        continue
      }
      set faster [$db findMaster [string range $master 0 end-1]SL]
      if {$faster eq "NULL" || [barred [$faster getName]]} {
        continue
      }
      $inst swapMaster $faster
      dict set swapped [$inst getName] $master
      incr count
    }
  }
  if {$count == 0} {
    break
  }
}
puts "eco: [dict size $swapped] base cells on paths that miss setup moved to the faster threshold"

# then the cells on those paths that drive four or more pins, or a net over
# 10 um wide from a drive of one or less, take the next larger drive of their
# family; the repair's own sizing found no step worth its area here
proc drive {master} {
  if {![regexp {^([A-Z0-9]+)x(\d+)(p(\d+))?(f?)_ASAP7_75t_(S?L)$} $master -> family whole - fraction fast vt]} {
    return {}
  }
  set value [expr {$whole + ($fraction eq "" ? 0 : double("0.$fraction"))}]
  return [list $family $value $vt]
}

proc next_drive {master} {
  set own [drive $master]
  if {$own eq ""} {
    return ""
  }
  lassign $own family value vt
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      set theirs [drive $name]
      if {$theirs eq "" || [lindex $theirs 0] ne $family || [lindex $theirs 2] ne $vt || [barred $name]} {
        continue
      }
      set size [lindex $theirs 1]
      if {$size > $value && ($best eq "" || $size < [lindex $best 1])} {
        set best [list $other $size]
      }
    }
  }
  return [lindex $best 0]
}

proc net_width {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

global_route -start_incremental
set resized {}
for {set round 0} {$round < 2} {incr round} {
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 2000 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [lsearch -exact $resized $inst] >= 0} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|CKINV|HB|TIE|fakeram)} $master]} {
        continue
      }
      set net [$iterm getNet]
      set weak [expr {[lindex [drive $master] 1] ne "" && [lindex [drive $master] 1] <= 1}]
      if {[llength [$net getITerms]] < 5 && !($weak && [net_width $net] > 10000)} {
        continue
      }
      set larger [next_drive $master]
      if {$larger ne ""} {
        $inst swapMaster $larger
        lappend resized $inst
      }
    }
  }
}
puts "eco: [llength $resized] cells sized on those paths"
if {[llength $resized] > 0} {
  remove_fillers
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst isPlaced]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  foreach inst [new_cells] {
    $inst setPlacementStatus PLACED
  }
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/route_drc_2.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  global_route -end_incremental
}

unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach name $marked_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach name $marked_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# results under the stock flow's names, so that its GDS step and the
# project's reports read them
set results $out/results
file mkdir $results
write_spef $results/6_final.spef
write_sdc $results/6_final.sdc
# the new cells, the hold buffer and the fill take their supplies
global_connect
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# the new registers' own pins, on the extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
foreach item $patch_flops {
  set flop [find_inst [lindex $item 0]]
  foreach pin {D SI} {
    set iterm [get_pins -of_objects [get_cells [$flop getName]] -filter "name == $pin"]
    set line "eco: [$flop getName]/$pin"
    foreach {delay scene} {max slow min fast min slow} {
      set slack ""
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -to $iterm -group_path_count 1] {
        set slack [format %.1f [get_property $path slack]]
      }
      append line " [expr {$delay eq "max" ? "setup" : "hold"}] $scene $slack"
    }
    puts $line
  }
}
