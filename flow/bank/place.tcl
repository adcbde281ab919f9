source flow/common/setup.tcl
read_db $::env(STAGE_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block [ord::get_db_block]
set density 0.72

# a first placement to put the pins next to their logic, then the timing-driven one
global_placement -skip_io -density $density
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set sram_height 42.0
set band_low [expr {$sram_height + 2.0}]
set band_high [expr {$height - $sram_height - 2.0}]
place_pins -hor_layers M4 -ver_layers M5 -exclude left:0-$band_low -exclude left:$band_high-$height \
  -exclude top:* -exclude bottom:* -exclude right:*
global_placement -timing_driven -density $density

source flow/common/scan_stitch.tcl

# repair at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

source flow/bank/reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
