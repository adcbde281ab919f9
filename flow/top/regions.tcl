source flow/top/geometry.tcl
proc um {value} { ord::microns_to_dbu $value }

# each port stage in a region at the top of its channel, deep enough for its cells at 60 %
set halo 1.08
set stage_cells {}
foreach inst [$block getInsts] {
  if {[regexp $::env(PORT_STAGE_PATTERN) [$inst getName] -> port]} { dict lappend stage_cells $port $inst }
}
for {set port 0} {$port < 8} {incr port} {
  if {![dict exists $stage_cells $port]} { error "regions: no cells of port stage $port" }
  lassign [lindex $channels $port] x0 x1
  set x0 [expr {$x0 + $halo}]
  set x1 [expr {$x1 - $halo}]
  set area 0.0
  foreach inst [dict get $stage_cells $port] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / [um 1] / [um 1]}]
  }
  set depth [expr {ceil($area / 0.6 / ($x1 - $x0) / 2.16) * 2.16}]
  set region [odb::dbRegion_create $block port_stage_$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um [expr {$core_high - $depth}]] [um $x1] [um $core_high]
  foreach inst [dict get $stage_cells $port] { $region addInst $inst }
  puts [format "regions: port stage %d, %d cells, %.1f um2, %.3f to %.3f um, %.2f um deep" \
    $port [llength [dict get $stage_cells $port]] $area $x0 $x1 $depth]
}

# the clk reset synchronizer in the middle of the hub, beside the clock root, so that its output
# reaches the ready gates of the farthest port stages in both directions alike
set sync_cells {}
foreach inst [$block getInsts] {
  if {[regexp $::env(RESET_SYNC_PATTERN) [$inst getName]]} { lappend sync_cells $inst }
}
if {![llength $sync_cells]} { error "regions: no cells of the reset synchronizer" }
set middle_x [expr {([lindex $hub 0] + [lindex $hub 1]) / 2}]
set middle_y [expr {($core_low + $core_high) / 2}]
set region [odb::dbRegion_create $block reset_sync]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um [expr {$middle_x - 4.32}]] [um [expr {$middle_y - 2.16}]] \
  [um [expr {$middle_x + 4.32}]] [um [expr {$middle_y + 2.16}]]
foreach inst $sync_cells { $region addInst $inst }
puts [format "regions: reset synchronizer, %d cells, at %.1f %.1f um" [llength $sync_cells] $middle_x $middle_y]

# The parity log and the registers that take the banks' parity reports in the middle of the
# hub, so that the reports of the west and east banks travel alike. Left free, they sat by W2,
# and E3's report used 14 ps more than its bank's budget; the report registers alone in the
# middle pulled the log's counter apart (-60.8 ps at SS after routing).
set log_cells {}
foreach inst [$block getInsts] {
  if {[regexp $::env(REPORT_PATTERN) [$inst getName]]} { lappend log_cells $inst }
}
if {![llength $log_cells]} { error "regions: no cells of the parity log" }
set area 0.0
foreach inst $log_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / [um 1] / [um 1]}]
}
set hub_x0 [expr {[lindex $hub 0] + $halo}]
set hub_x1 [expr {[lindex $hub 1] - $halo}]
set depth [expr {ceil($area / 0.6 / ($hub_x1 - $hub_x0) / 2.16) * 2.16}]
set log_y0 [expr {$middle_y + 4.32}]
set region [odb::dbRegion_create $block parity_log]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $hub_x0] [um $log_y0] [um $hub_x1] [um [expr {$log_y0 + $depth}]]
foreach inst $log_cells { $region addInst $inst }
puts [format "regions: parity log, %d cells, %.1f um2, %.2f um deep above %.1f um" [llength $log_cells] $area \
  $depth $log_y0]
