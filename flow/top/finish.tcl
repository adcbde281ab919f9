source flow/top/session.tcl

# fill the rows of both flavours; filler cells only, since decaps placed after routing can break
# spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# final figures on extracted wires
drt::check_drc -output_file $reports/finish_drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage finish
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
