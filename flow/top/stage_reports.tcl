# timing at each loaded corner, clock arrivals, limits and utilization of a stage after the tree
set reports $::env(REPORTS)

set summary [open $reports/${stage}_summary.rpt w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  set setup [worst_slack -max -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  puts $summary [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
    $stage $corner $setup $setup_tns $hold $hold_tns]
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_hold_$corner.rpt
}
close $summary

# late arrival at the top's registers of each clock (clock gates apart) and at the banks' clk pins
set file [open $reports/${stage}_latency.rpt w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  foreach {kind clock} {registers clk banks clk apb_registers apb_pclk} {
    set times {}
    foreach pin [all_registers -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || ($master eq "stlb_bank") != ($kind eq "banks")} continue
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
      if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} { lappend times $late }
    }
    if {![llength $times]} continue
    set times [lsort -real $times]
    puts $file [format "%s %s %s: %d pins, late arrival %.1f to %.1f ps, mean %.1f ps" $stage $corner $kind \
      [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}
close $file

report_clock_skew -digits 1 > $reports/${stage}_clock.rpt
report_clock_skew -hold -digits 1 >> $reports/${stage}_clock.rpt
report_clock_latency -digits 1 >> $reports/${stage}_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
report_design_area > $reports/${stage}_area.rpt

# utilization: cells, taps and macros over the core; fillers left out
set block [ord::get_db_block]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock]} { incr cells }
}
set core [$block getCoreArea]
set util [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set file [open $reports/${stage}_util.rpt w]
puts $file [format "instances %d (macros and fillers excluded), utilization %.1f %%" $cells $util]
close $file

foreach name [list ${stage}_summary ${stage}_latency] {
  set file [open $reports/$name.rpt]
  puts [read -nonewline $file]
  close $file
}
puts [format "%s: %d instances, utilization %.1f %%" $stage $cells $util]
