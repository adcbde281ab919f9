source flow/bank/corners.tcl
define_corners SS FF
read_corner SS -corner SS
read_corner FF -corner FF
read_db $::env(STAGE_IN).odb
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set block [ord::get_db_block]

# A buffer of its own at every port but the clock, where a port still meets logic or a register.
# Sign-off asks for one at each port that switches.
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] in {POWER GROUND} || [$term getName] eq "clk"} continue
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  set logic [lsearch -all -inline -not -regexp $cells {^(BUF|INV)}]
  set name [$term getName]
  if {[$term getIoType] eq "INPUT"} {
    if {![llength $logic]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net
  } else {
    if {![llength $logic] && [llength $cells] == 1} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports $name] -buffer_name port_buffer \
      -net_name port_net
  }
  incr port_buffers
}
puts "cts: $port_buffers port buffers"

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers that read them. Their clock pins leave the clock net while the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# tree of buffers only, so that every leaf keeps the clock's polarity
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -no_inverters -max_skew 20

# Each SRAM gets a buffer of its own at its clock pin, fed from the tree a few levels above the
# nearest leaf of the ungated register tree. The SRAM is then clocked a little before the registers,
# which its 50 ps hold time at every input needs, and its read path gains that time. Three levels
# up gave about 40 ps at SS.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set out_net [[$inst findITerm Y] getNet]
    foreach sink [$out_net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend leaves $inst
        break
      }
    }
    lappend nets $out_net
  }
}
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set sram [[$iterm getInst] getName]
  set source [[$best findITerm A] getNet]
  for {set level 1} {$level < 3} {incr level} {
    set driver [[$source getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set source [[$driver findITerm A] getNet]
  }
  $iterm connect $source
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $sram/clk] -location $location \
    -buffer_name clkbuf_sram -net_name clknet_sram
  puts "cts: $sram clocked beside [$best getName]"
}
detailed_placement

# port budgets against the built tree, then repair at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage cts
source flow/bank/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
