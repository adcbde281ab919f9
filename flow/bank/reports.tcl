set reports $::env(REPORTS)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_wns -digits 1 >> $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

# utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock]} { incr cells }
}
set core [$block getCoreArea]
set util [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set report [open $reports/place_util.rpt w]
puts $report [format "instances %d (macros excluded), utilization %.1f %%" $cells $util]
close $report
puts [format "place: wns %.1f ps, tns %.1f ps, utilization %.1f %%" [worst_slack -max] [total_negative_slack -max] $util]
