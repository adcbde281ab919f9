set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# technology, cells and the bank's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}

# LVT and SLVT cells of one corner (SS, TT or FF) and the bank's timing view of that corner
proc corner_files {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $::env(BANK_VIEWS)/stlb_bank_${corner}.lib
}

proc read_corner {corner args} {
  foreach file [corner_files $corner] {
    read_liberty {*}$args $file
  }
}
