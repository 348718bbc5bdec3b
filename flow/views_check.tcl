set views $::env(VIEWS_DIR)
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "VIEWS FAIL $text"
}
proc slurp {path {access r}} {
  set file [open $path $access]
  set text [read $file]
  close $file
  return $text
}

# every view is there and not empty
set names {dtpack.gds dtpack.lef dtpack.v dtpack_ss.lib dtpack_ff.lib dtpack_ss.spef dtpack_ff.spef sdc/func.sdc
  sdc/shift.sdc work/layout.txt}
foreach mode {func shift} {
  foreach tag {ss ff} {
    lappend names reports/${mode}_$tag.rpt reports/${mode}_$tag.sdc
  }
}
set missing 0
foreach name $names {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$name is missing or empty"
    incr missing
  }
}

# drop reports from sign-off's run on this layout
foreach net {VDD VSS} {
  set csv $views/reports/ir/$net.voltage.csv
  if {![file exists $csv] || [file size $csv] == 0} {
    fail "no drop report for $net; sign-off's whole run writes it to $::env(VIEWS_IR)"
  } elseif {[file mtime $csv] < [file mtime $::env(VIEWS_ODB)]} {
    fail "the drop report for $net is older than the layout database"
  }
}
if {$missing} {
  puts "VIEWS FAIL $failures findings"
  exit 1
}

# ports of the layout
set inputs {}
set outputs {}
set supplies {}
set nets {}
set cells 0
foreach line [split [slurp $views/work/layout.txt] \n] {
  switch [lindex [split $line] 0] {
    port {
      lassign [split $line] - name direction kind
      if {$kind in {POWER GROUND}} {
        dict set supplies $name $kind
      } elseif {$direction eq "INPUT"} {
        lappend inputs $name
      } else {
        lappend outputs $name
      }
    }
    cells {
      set cells [lindex $line 1]
    }
    net {
      lappend nets [string map {\\ {}} [string range $line 4 end]]
    }
  }
}
set ports [concat $inputs $outputs]
puts "layout: [llength $inputs] inputs, [llength $outputs] outputs, supplies [dict keys $supplies], $cells cells"
if {[dict size $supplies] != 2 || [llength $ports] == 0} {
  fail "the layout's list holds [llength $ports] signal ports and [dict size $supplies] supplies"
}

# GDS: a stream that holds the block's structure
set gds [slurp $views/dtpack.gds rb]
if {[string range $gds 0 3] ne "\x00\x06\x00\x02"} {
  fail "dtpack.gds has no GDS header"
}
if {[string first "\x00\x0a\x06\x06dtpack" $gds] < 0} {
  fail "dtpack.gds has no structure dtpack"
}
unset gds

# netlist: the layout's ports and cells
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/dtpack.v
link_design dtpack
set block [ord::get_db_block]
set found {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend found [$term getName]
  }
}
if {[lsort $found] ne [lsort $ports]} {
  fail "dtpack.v has [llength $found] signal ports, the layout [llength $ports]"
}
if {[llength [$block getInsts]] != $cells} {
  fail "dtpack.v has [llength [$block getInsts]] cells, the layout $cells"
}
puts "netlist: [llength $found] signal ports, [llength [$block getInsts]] cells"

# SPEF: every net of the layout that joins two pins or more, at each corner;
# names are compared without their escapes
foreach tag {ss ff} {
  set file [open $views/dtpack_$tag.spef]
  set names [dict create]
  set written [dict create]
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex [split $line] 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set written [string map {\\ {}} $name] 1
    } elseif {[dict size $written] == 0 && [regexp {^(\*\d+) (\S+)$} $line - id name]} {
      dict set names $id $name
    }
  }
  close $file
  set absent [lmap net $nets {
    if {[dict exists $written $net]} continue
    set net
  }]
  puts "dtpack_$tag.spef: [dict size $written] nets, [llength $absent] of the layout's [llength $nets] absent"
  if {[llength $absent]} {
    fail "dtpack_$tag.spef lacks [llength $absent] nets, [lrange $absent 0 4]"
  }
}

# Liberty: loads at each corner, with every port, the supplies, the clocks
# marked, and a setup and a hold check at every input that the functional
# constraints neither clock nor hold constant
set constraints [slurp $views/sdc/func.sdc]
set clocks [lmap {- name} [regexp -all -inline {create_clock [^\n]*\[get_ports (\w+)\]} $constraints] {
  set name
}]
set held [lmap {- name} [regexp -all -inline {set_case_analysis \d \[get_ports (\w+)\]} $constraints] {
  set name
}]
foreach tag {ss ff} corner {slow fast} {
  set lib dtpack_$tag.lib
  if {[catch {read_liberty -corner $corner $views/$lib} message]} {
    fail "$lib does not load: $message"
    continue
  }
  if {[llength [get_lib_cells -quiet dtpack_$tag/dtpack]] == 0} {
    fail "$lib has no cell dtpack"
    continue
  }
  set absent [lmap port $ports {
    if {[llength [get_lib_pins -quiet dtpack_$tag/dtpack/$port]]} continue
    set port
  }]
  if {[llength $absent]} {
    fail "$lib lacks [llength $absent] ports, [lrange $absent 0 4]"
  }
  foreach clock $clocks {
    set pin [get_lib_pins -quiet dtpack_$tag/dtpack/$clock]
    if {[llength $pin] == 0 || ![get_property $pin is_clock]} {
      fail "$lib does not mark $clock as a clock"
    }
  }
  set text [slurp $views/$lib]
  foreach name [dict keys $supplies] {
    if {![regexp "pg_pin\\(\"$name\"\\)" $text]} {
      fail "$lib has no supply pin $name"
    }
  }
  set checks [dict create]
  foreach group [lrange [split [string map [list {pin("} \x01] $text] \x01] 1 end] {
    set name [string range $group 0 [string first {"} $group]-1]
    dict set checks $name [lsort -unique [regexp -all -inline {timing_type : \w+} $group]]
  }
  unset text
  set unchecked {}
  foreach port $inputs {
    if {$port in $clocks || $port in $held} continue
    set types [expr {[dict exists $checks $port] ? [dict get $checks $port] : {}}]
    if {[lsearch $types *setup_*] < 0 || [lsearch $types *hold_*] < 0} {
      lappend unchecked $port
    }
  }
  set without {}
  foreach port $outputs {
    if {![dict exists $checks $port] || [lsearch [dict get $checks $port] *rising_edge] < 0} {
      lappend without $port
    }
  }
  if {[llength $unchecked]} {
    fail "$lib has [llength $unchecked] data inputs without a setup and a hold check, [lrange $unchecked 0 4]"
  }
  if {[llength $without] == [llength $outputs]} {
    fail "$lib has no output arc"
  }
  puts "$lib: [llength $ports] ports, clocks $clocks, outputs without an arc: $without"
}

# LEF: every port of the layout with its shapes, the supplies as such, and
# the blocked layers
read_lef $views/dtpack.lef
set master [[ord::get_db] findMaster dtpack]
if {$master eq "NULL"} {
  fail "dtpack.lef has no macro dtpack"
} else {
  set pins [dict create]
  foreach term [$master getMTerms] {
    set shapes 0
    foreach pin [$term getMPins] {
      incr shapes [llength [$pin getGeometry]]
    }
    dict set pins [$term getName] [list [$term getSigType] $shapes]
  }
  foreach port [concat $ports [dict keys $supplies]] {
    if {![dict exists $pins $port]} {
      fail "dtpack.lef has no pin $port"
      continue
    }
    lassign [dict get $pins $port] kind shapes
    if {$shapes == 0} {
      fail "dtpack.lef has no shape on pin $port"
    }
    if {[dict exists $supplies $port] && $kind ne [dict get $supplies $port]} {
      fail "dtpack.lef gives $port the use $kind"
    }
  }
  if {[dict size $pins] != [llength $ports] + [dict size $supplies]} {
    fail "dtpack.lef has [dict size $pins] pins, the layout [expr {[llength $ports] + [dict size $supplies]}]"
  }
  if {[llength [$master getObstructions]] == 0} {
    fail "dtpack.lef has no obstruction"
  }
  puts "dtpack.lef: [dict size $pins] pins, [llength [$master getObstructions]] obstructions"
}

# the modes' constraints as committed
foreach mode {func shift} {
  if {[slurp $views/sdc/$mode.sdc] ne [slurp constraints/$mode.sdc]} {
    fail "sdc/$mode.sdc differs from the committed constraints"
  }
}

# reports: both checks and their paths
foreach report [glob $views/reports/*.rpt] {
  set text [slurp $report]
  if {![regexp {setup, .* worst slack} $text] || ![regexp {hold, .* worst slack} $text]
      || ![regexp {slack \((MET|VIOLATED)\)} $text]} {
    fail "[file tail $report] holds no paths"
  }
}

if {$failures} {
  puts "VIEWS FAIL $failures findings"
  exit 1
}
puts "VIEWS PASS"
