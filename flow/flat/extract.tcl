set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
read_db $::env(LEVEL_DB)

# netlist of the same database, without taps and fillers
set physical {}
foreach master {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} {
  if {[[ord::get_db] findMaster $master] ne "NULL"} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# wires of this level only; a hardened block is its abstract here
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
