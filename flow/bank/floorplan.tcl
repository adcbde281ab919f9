source flow/common/setup.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source flow/common/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc dbu_area {master} { expr {double([$master getWidth]) * [$master getHeight] / [ord::microns_to_dbu 1] / [ord::microns_to_dbu 1]} }

# area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [dbu_area $master]}]
    continue
  }
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [dbu_area $master]}]
}

# The outline is frozen at RTL freeze. It was derived from the synthesized area at 62%
# utilization, with a height of whole rows 1.08 um past a multiple of 2.16 um, which keeps the
# pins of the flipped north SRAMs on the M4 tracks (Floorplan, Outline). What it gives now is
# reported beside it.
set width 91.584
set height 135.0
set utilization [expr {($cell_area + $macro_area) / $width / $height}]
set sram_width 16.72
set sram_height 42.0
set channel 10.08
set pair_width [expr {2 * $sram_width + $channel}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $cell_area \
  $macro_area $width $height [expr {100 * $utilization}]]

# SRAM pairs, one for each way: tag west, data east, facing each other across a pin channel.
# The west SRAM is mirrored so that both pin edges face the channel. South pairs stand upright;
# north pairs are flipped in y as well, so that address, enable and clock pins face the middle band.
# The pairs stand back to back at the east edge, and the spare width lies along the west edge
# beside the hub-facing pins.
set pair_x [list [expr {$width - 2 * $pair_width}] [expr {$width - $pair_width}]]
set row_y [list 0.0 [expr {$height - $sram_height}]]

set srams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] { get_full_name $cell }]]
foreach name $srams {
  if {![regexp $::env(SRAM_WAY_PATTERN) $name -> way]} { error "floorplan: no way in SRAM $name" }
  set kind [expr {[regexp $::env(SRAM_TAG_PATTERN) $name] ? "tag" : "data"}]
  dict set placed $way $kind $name
}
foreach way {0 1 2 3} {
  set x [lindex $pair_x [expr {$way % 2}]]
  set north [expr {$way / 2}]
  set y [lindex $row_y $north]
  set tag_orient [expr {$north ? "R180" : "MY"}]
  set data_orient [expr {$north ? "MX" : "R0"}]
  place_macro -macro_name [dict get $placed $way tag] -location "$x $y" -orientation $tag_orient
  place_macro -macro_name [dict get $placed $way data] -location "[expr {$x + $sram_width + $channel}] $y" -orientation $data_orient
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# rows cut around the SRAMs with a halo, then taps
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# hub-facing pins on the west edge of the middle band, clk in the middle
set band_low [expr {$sram_height + 2.0}]
set band_high [expr {$height - $sram_height - 2.0}]
place_pin -pin_name clk -layer M4 -location "0 [expr {$height / 2}]" -force_to_die_boundary
set pin_edges [list -exclude left:0-$band_low -exclude left:$band_high-$height \
  -exclude top:* -exclude bottom:* -exclude right:*]
place_pins -hor_layers M4 -ver_layers M5 {*}$pin_edges

source flow/bank/pdn.tcl
source flow/common/scan_swap.tcl

# utilization at the floorplan: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [dbu_area [$inst getMaster]]}]
}
set core_area [expr {$width * $height}]
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "core %.3f x %.3f um, %.1f um2" $width $height $core_area]
puts $report [format "cells and macros %.1f um2, utilization %.1f %%" $used [expr {100 * $used / $core_area}]]
close $report
puts [format "floorplan: utilization %.1f %%" [expr {100 * $used / $core_area}]]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
