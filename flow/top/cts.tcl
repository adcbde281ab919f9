source flow/top/corners.tcl
define_corners SS FF
read_corner SS -corner SS
read_corner FF -corner FF
read_db $::env(STAGE_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]
source $::env(LAYOUT_SETTINGS)

# A buffer of its own at every port but the clocks, unless a lone buffer already stands there.
# Sign-off asks for one at each port that switches, and counts an inverter as logic. The buffers
# are kept from timing repair, which otherwise removes some of them again (apb_presetn), as is a
# lone buffer that placement's repair already put at a port.
set port_buffers 0
set kept_buffers {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] in {POWER GROUND} || [$term getName] in {clk apb_pclk}} continue
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    lappend kept_buffers [[[lindex [$net getITerms] 0] getInst] getName]
    continue
  }
  set name [$term getName]
  if {[$term getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $name] -buffer_name port_buffer \
      -net_name port_net
  }
  incr port_buffers
}
set_dont_touch [get_cells port_buffer*]
if {[llength $kept_buffers]} { set_dont_touch [get_cells $kept_buffers] }
puts "cts: $port_buffers port buffers, [llength $kept_buffers] kept where placement had put one"

# the banks' clk pins leave the clock net while the register trees of clk and apb_pclk are built
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { [$inst findITerm clk] disconnect }
}
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -no_inverters -max_skew 20
detailed_placement

source flow/top/clock_trunk.tcl

# The port stage regions are sized for the stage's own cells, and hold repair puts its buffers in
# the region of the register that they serve, where there is no room for the input ports' delays.
# The regions have placed the stages, so they go, and legalizing keeps the cells where they stand.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
