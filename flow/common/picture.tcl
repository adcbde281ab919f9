set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the M5 straps; rails hidden
set hidden {}
foreach layer {M1 M2 M3 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1000 {*}$hidden $::env(PICTURE)
