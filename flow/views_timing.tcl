source [file join [file dirname [info script]] views_load.tcl]

set mode $::env(VIEWS_MODE)
set spef $views/dtpack_$tag.spef
read_spef $spef
read_mode $::env(VIEWS_SDC) $spef

set report $views/reports/${mode}_$tag.rpt
set file [open $report w]
foreach {check delay} {setup max hold min} {
  set line [format "%s, %s mode, %s corner: worst slack %.1f ps, total negative slack %.1f ps" $check $mode $corner \
    [worst_slack -$delay] [total_negative_slack -$delay]]
  puts $file $line
  puts $line
}
close $file

set fields {slew capacitance fanout}
report_checks -path_delay max -format end -group_path_count 20 >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields $fields >> $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields $fields >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

# the constraints as read
write_sdc $views/reports/${mode}_$tag.sdc
