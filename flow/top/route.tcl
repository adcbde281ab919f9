source flow/top/session.tcl

# the banks' clock trunk stays on M6 and M7
route_nets_on_layers M6-M7 [lmap net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_*_net [$net getName]]} { $net getName } else continue
}]

# global route, then repair at both corners on its wires
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
# Slew reads higher on extracted wires than on global routes (341 ps against the 320 ps limit at a
# scan_en repeater), so the limit is kept with a margin here.
estimate_parasitics -global_routing
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 8
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set stage groute
source flow/top/stage_reports.tcl

# detailed route, judged on extracted wires
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Global routes read the clock tree later than the routed wires do, so hold repair there pads the
# port stages' inputs too far, and a few of them miss setup at SS once routed. A last repair on
# extracted wires routes its changes again.
repair_on_routed_wires $platform/rcx_patterns.rules 3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage route
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
