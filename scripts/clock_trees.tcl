# insertion delay and skew of each clock at its registers and SRAM clock
# pins, on the extracted wires of the final database; run by the flow's run
# target with CLOCK_CORNER (slow or fast)
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
  error "clock trees: CLOCK_CORNER is $corner, not slow or fast"
}

# One corner a session, so that the wires are read for that corner alone.
# The written constraints name the slow library in set_driving_cell, which
# the fast session lacks, so the project's own are read.
read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# insertion delay without the on-chip variation derates of the constraints
unset_timing_derate

proc insertion {pin} {
  return [get_property $pin arrival_max_rise]
}

proc line {label clock pins} {
  global corner
  if {[llength $pins] == 0} {
    error "clock trees: no $label sinks on $clock"
  }
  set times [lmap pin $pins {insertion $pin}]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  puts [format "%s %s %s insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f sinks %d" \
    $label $clock $corner $least $most [expr {$most - $least}] [llength $pins]]
}

foreach clock {clk axil_clk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  line CLOCK $clock [concat $registers $srams]
  line REGISTERS $clock $registers
  if {[llength $srams] > 0} {
    line SRAMS $clock $srams
  }
}
