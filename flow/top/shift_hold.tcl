# In shift mode both clocks come from the one shift clock, so the crossings and the scan steps
# between clk and apb_pclk registers have a hold check that the functional constraints leave out,
# as has the scan enable. Hold is repaired here with both modes loaded, so that no repair takes
# setup slack from the functional mode.
set ::timing_modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
source flow/top/session.tcl
define_scene SS_shift -mode shift -liberty [corner_files SS]
define_scene FF_shift -mode shift -liberty [corner_files FF]

# Sign-off read shift hold at FF 5 ps below the flow on a crossing from an apb_pclk register to a
# clk register (ctrl[0] to u_ctrl_sync, -2.0 ps where the flow's worst was +3.3 ps): the two trees
# share no path, so the difference between the two extractions adds up over both. Shift hold is
# therefore repaired with 8 ps more hold uncertainty, and the constraints' value returns after.
set file [open $::env(SHIFT_SDC)]
regexp {set_clock_uncertainty -hold ([0-9.]+)} [read $file] -> shift_hold_uncertainty
close $file
proc shift_uncertainty {value} {
  set file [open $::reports/shift_uncertainty.sdc w]
  puts $file "set_clock_uncertainty -hold $value \[all_clocks\]"
  close $file
  read_sdc -mode shift $::reports/shift_uncertainty.sdc
}
shift_uncertainty [expr {$shift_hold_uncertainty + 8}]
repair_hold_on_routed_wires $platform/rcx_patterns.rules 2
shift_uncertainty $shift_hold_uncertainty
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage shift_hold
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
