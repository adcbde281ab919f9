source flow/common/setup.tcl
read_db $::env(STAGE_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set density 0.70

# a first placement to order the pins within their regions, then the timing-driven one
global_placement -skip_io -density $density
source flow/top/pins.tcl
global_placement -timing_driven -density $density

source flow/top/scan_stitch.tcl
source flow/top/scan_enable.tcl

# repair at the slow corner; long buses get their repeaters in the channels
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

source flow/top/reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
