source flow/bank/corners.tcl
define_corners SS FF
read_corner SS -corner SS
read_corner FF -corner FF
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set reports $::env(REPORTS)

# global route, then repair at both corners on its wires
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set stage groute
source flow/bank/stage_reports.tcl

# detailed route, judged on extracted wires
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage route
source flow/bank/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
