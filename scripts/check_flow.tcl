# openroad -exit scripts/check_flow.tcl, with DEF (a routed layout) in the
# environment; prints one FLOW line per finding for scripts/check_flow.py

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set srams {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach sram $srams {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}
read_def $::env(DEF)

# constraints as sign-off reads them after the clock tree
set ::clock_tree_built 1
puts "FLOW-SDC begin"
read_sdc constraints/func.sdc
puts "FLOW-SDC end"
set_propagated_clock [all_clocks]

# illegal macros
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach a $macros {
  if {![$a isFixed]} {
    puts "FLOW macro [$a getName] not fixed"
  }
  set box [$a getBBox]
  set die [$block getDieArea]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FLOW macro [$a getName] outside the die"
  }
  foreach b $macros {
    if {[$a getName] < [$b getName]} {
      set other [$b getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        puts "FLOW macro [$a getName] overlaps [$b getName]"
      }
    }
  }
}

# unconnected supplies: every supply pin of every instance on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "FLOW-COUNT unconnected_supply_pins $unconnected"

# unrouted nets: signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "FLOW-COUNT unrouted_nets $unrouted"

# timing from extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "FLOW-CHECK-SETUP begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "FLOW-CHECK-SETUP end"
foreach {name scene bound} {setup_slow slow max hold_fast fast min setup_fast fast max hold_slow slow min} {
  puts [format "FLOW-SLACK %s %.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene $bound]}]]
}
