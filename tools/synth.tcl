set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/reports

set_thread_count $::env(THREADS)

# slow corner, LVT first so that it sets the units, macros last
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $macro_lib
}

# every inferred flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL)
# so the Q-output flops, latches and the set/reset flop of the reset synchronizers are barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQNx1*}

# registers pair by name with the source for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hardened blocks below this level stay instances, timed by their Liberty views
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
link_design $top

# instantiated clock gates and macros stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ fakeram*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v

report_design_area > $out/reports/area.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_wns > $out/reports/timing.rpt
report_tns >> $out/reports/timing.rpt
report_checks -path_count 20 -format end >> $out/reports/timing.rpt
report_checks -path_count 5 >> $out/reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/drv.rpt
