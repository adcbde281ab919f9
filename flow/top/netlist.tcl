source flow/common/setup.tcl
read_db $::env(STAGE_IN).odb

# taps and fillers have no function and stay out of the netlist
set physical {}
foreach master {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} {
  if {[[ord::get_db] findMaster $master] ne "NULL"} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
