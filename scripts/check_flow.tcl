# openroad -exit scripts/check_flow.tcl, with DEF (a routed layout), SPEF
# (its extracted wires), MODE, SDC (the mode's constraints), CORNER and
# LAYOUT_CHECKS (1 in one session of the four) in the environment; prints one
# FLOW line per finding for scripts/check_flow.py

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

# one mode and one corner a session, as sign-off times them: with both
# corners loaded, the extracted parasitics reached the slow corner only and
# the fast corner's clock trees were timed without wires
set mode $::env(MODE)
set corner $::env(CORNER)
puts "FLOW-SESSION $mode $corner"
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}
read_def $::env(DEF)

# constraints as sign-off reads them after the clock tree
set ::clock_tree_built 1
puts "FLOW-SDC begin"
read_sdc $::env(SDC)
puts "FLOW-SDC end"
set_propagated_clock [all_clocks]

# An ICG held open at SE passes no rising edge in OpenSTA, which left every
# gated register untimed in scan shift. Where scan_en is held at 1, the case
# value moves from the port to the scan flops' SE pins, and the clock gates'
# checks at SE, which the constant kept untimed, are turned off.
set scan_enable [get_ports scan_en]
if {[sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1"} {
  set held {}
  set gates {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gates $pin
    } else {
      lappend held $pin
    }
  }
  unset_case_analysis $scan_enable
  set_case_analysis 1 $held
  set_disable_timing -from CLK -to SE [get_cells -of_objects $gates]
  puts "FLOW-CASE scan_en held at 1 on [llength $held] scan flops, [llength $gates] clock gates without checks at SE"
}

# macros, supplies and routes, in one session only
if {$::env(LAYOUT_CHECKS)} {
  puts "FLOW-LAYOUT begin"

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
  puts "FLOW-LAYOUT end"
}

# Timing reads the flow's extracted wires. The check's own extraction from
# the DEF gave the clock nets, which carry a non-default rule, no wire
# capacitance, so that their trees looked 100 ps short at FF and hold
# seemed to fail at the crossing.
read_spef $::env(SPEF)
puts "FLOW-CHECK-SETUP begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "FLOW-CHECK-SETUP end"
puts [format "FLOW-SLACK setup_%s_%s %.1f" $mode $corner [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "FLOW-SLACK hold_%s_%s %.1f" $mode $corner [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts "FLOW-END"
