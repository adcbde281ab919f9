set reports $::env(REPORTS)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/place_timing.rpt
report_wns -digits 1 >> $reports/place_timing.rpt
report_tns -digits 1 >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

# utilization: cells, taps and macros over the core, and the top's cells over the hub
source flow/top/geometry.tcl
lassign $hub hub_x0 hub_x1
set used 0.0
set hub_used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} continue
  incr cells
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x > $hub_x0 && $x < $hub_x1} { set hub_used [expr {$hub_used + $area}] }
}
set dbu2 [expr {double([ord::microns_to_dbu 1]) ** 2}]
set core [$block getCoreArea]
set util [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set hub_util [expr {100.0 * $hub_used / $dbu2 / ($hub_x1 - $hub_x0) / ($core_high - $core_low)}]
set report [open $reports/place_util.rpt w]
puts $report [format "instances %d (macros excluded), utilization %.1f %%, hub %.1f %%" $cells $util $hub_util]
close $report
puts [format "place: wns %.1f ps, tns %.1f ps, utilization %.1f %%, hub %.1f %%" \
  [worst_slack -max] [total_negative_slack -max] $util $hub_util]
