source flow/top/session.tcl

# The nets that OpenROAD's timer reads over the target (flow/top/slew_check.tcl) are routed again
# on M6 and M7 at the clock trunk's double width. Those seen so far crossed a bank the long way,
# a scan enable trunk segment with 250 um of wire on every layer for a span of 104 um among them.
set long_nets {}
set file [open $::env(SLEW_LIST)]
while {[gets $file line] >= 0} {
  lassign $line name slew
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "long nets: no net $name" }
  lappend long_nets $net
  puts [format "long nets: %s, %.1f ps" $name $slew]
}
close $file

if {[llength $long_nets]} {
  global_route -start_incremental
  foreach net $long_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  route_nets_on_layers M6-M7 [lmap net $long_nets { $net getName }]
  foreach net $long_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/long_nets_drc.rpt -verbose 1
}
puts "long nets: [llength $long_nets] routed again"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage long_nets
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
