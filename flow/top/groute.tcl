source flow/common/setup.tcl
read_db $::env(STAGE_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set reports $::env(REPORTS)

set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -verbose -congestion_report_file $reports/congestion.rpt -allow_congestion
write_guides $reports/stlb.guide

# M6 wires that cross the middle of W1 and of E1, against the M6 tracks there
source flow/top/geometry.tcl
set cuts [list W1 [expr {([lindex $bank_boxes 3 0] + [lindex $bank_boxes 3 1]) / 2}] \
               E1 [expr {([lindex $bank_boxes 4 0] + [lindex $bank_boxes 4 1]) / 2}]]
set dbu [ord::microns_to_dbu 1]
set crossing {}
set guides [open $reports/stlb.guide]
set net ""
set counted {}
while {[gets $guides line] >= 0} {
  if {$line eq "("} { set counted {}; continue }
  if {$line eq ")"} continue
  if {[llength $line] == 1} { set net $line; continue }
  lassign $line x0 y0 x1 y1 layer
  if {$layer ne "M6"} continue
  foreach {name x} $cuts {
    if {$x0 < $x * $dbu && $x1 > $x * $dbu && $name ni $counted} {
      dict incr crossing $name
      lappend counted $name
    }
  }
}
close $guides

set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M6] getPitch]]
set tracks [expr {int($height / $pitch)}]
set report [open $reports/m6_use.rpt w]
foreach {name x} $cuts {
  set wires [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : 0}]
  set line [format "%s at x %.1f um: %d M6 wires on %d tracks, %.1f %%" $name $x $wires $tracks [expr {100.0 * $wires / $tracks}]]
  puts $report $line
  puts "groute: $line"
}
close $report
