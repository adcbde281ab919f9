# In shift mode both clocks come from the one shift clock, so the crossings and the scan steps
# between clk and apb_pclk registers have a hold check that the functional constraints leave out,
# as has the scan enable. Hold is repaired here with both modes loaded, so that no repair takes
# setup slack from the functional mode.
set ::timing_modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
source flow/top/session.tcl
define_scene SS_shift -mode shift -liberty [corner_files SS]
define_scene FF_shift -mode shift -liberty [corner_files FF]

repair_hold_on_routed_wires $platform/rcx_patterns.rules 2
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage shift_hold
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
