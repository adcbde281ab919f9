source flow/common/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source flow/common/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc dbu_area {master} { expr {double([$master getWidth]) * [$master getHeight] / [ord::microns_to_dbu 1] / [ord::microns_to_dbu 1]} }

# hub cell area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [dbu_area $master]}]
}

# strip, west to east: west end, W4 to W1, hub, E1 to E4, with a channel between partitions.
# The core is as tall as the bank. The outline is frozen at RTL freeze, with the hub as wide as
# the top's cells needed at 62% utilization then (Floorplan, Outline); what it gives now is
# reported. Every width is a whole number of sites, so every edge stays on the site grid.
set bank_master [$db findMaster stlb_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel 11.988
set hub_width 112.752
set utilization [expr {$cell_area / $hub_width / $bank_height}]

set slots {}
set x $channel
foreach side {west east} {
  for {set k 0} {$k < 4} {incr k} {
    lappend slots $x
    set x [expr {$x + $bank_width + $channel}]
    if {$side eq "west" && $k == 3} {
      set hub_x $x
      set x [expr {$x + $hub_width + $channel}]
    }
  }
}
set width [expr {$x - $channel}]

# one row of margin on the north and south keeps the edge rails inside the die
set margin 0.27
set die_height [expr {$bank_height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $width $die_height" -core_area "0 $margin $width [expr {$bank_height + $margin}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# M4 tracks in step with the banks' M4 pins, whose banks stand one row above the die's edge
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {fmod($margin + 0.012, 0.048)}] -y_pitch 0.048
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
puts [format "floorplan: hub cells %.1f um2, hub %.3f um wide at x %.3f (%.1f%% of its area), die %.3f x %.3f um" \
  $cell_area $hub_width $hub_x [expr {100 * $utilization}] $width $die_height]
if {abs($width - 953.316) > 0.001 || abs($hub_x - 426.276) > 0.001} {
  error "floorplan: die width $width um or hub x $hub_x um is off the frozen outline"
}

# banks by index, west to east: 0 to 3 are W4 to W1, mirrored so that their interface edge
# faces the hub, and 4 to 7 are E1 to E4
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  if {![regexp $::env(BANK_PATTERN) [$inst getName] -> index]} { error "floorplan: no index in bank [$inst getName]" }
  set orientation [expr {$index < 4 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location "[lindex $slots $index] $margin" -orientation $orientation
  $inst setPlacementStatus FIRM
}

# rows cut around the banks with a halo, then taps
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

source flow/top/pins.tcl
source flow/top/pdn.tcl
source flow/common/scan_swap.tcl
source flow/top/regions.tcl

# utilization at the floorplan: cells, taps and macros over the core, and the hub's own
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [dbu_area [$inst getMaster]]}]
}
set core_area [expr {$width * $bank_height}]
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2" $width $die_height $width $bank_height $core_area]
puts $report [format "bank %.3f x %.3f um, channels %.3f um" $bank_width $bank_height $channel]
puts $report [format "hub x %.3f to %.3f um, %.3f um wide" $hub_x [expr {$hub_x + $hub_width}] $hub_width]
puts $report [format "hub cells after scan swap %.1f um2, %.1f %% of the hub" $cell_area [expr {100 * $cell_area / $hub_width / $bank_height}]]
puts $report [format "cells and macros %.1f um2, utilization %.1f %%" $used [expr {100 * $used / $core_area}]]
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
