# Bank clock trunk. The tree builder takes a bank's clk pin for a plain sink and does not see the
# latency inside it, so the banks get a trunk of their own from the clk port: a root buffer beside
# the pin, then one buffer in each channel along the middle of the die, west and east, which drives
# the next channel and the bank whose pin lies on its channel. Its nets are twice as wide and apart,
# which shortens each hop. The trunk and the register tree are then balanced by measurement at SS,
# so that the mean of each bank's registers, as measured on the bank's routed layout, meets the mean
# of the top's registers. Nearer banks get delay buffers at the pin.
source flow/top/geometry.tcl
set db [ord::get_db]
proc um {value} { ord::microns_to_dbu $value }

set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# buffer placed at x y um, from net in to a new net
proc trunk_buffer {name master x y in} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  return $out
}

# banks by pin, west to east; bank k's pin lies on channel k
set bank_pins {}
foreach box $bank_boxes {
  lappend bank_pins [[$block findInst [lindex $box 2]] findITerm clk]
}
set pin_x [ord::dbu_to_microns [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]]
set trunk_y [ord::dbu_to_microns [lindex [[lindex $bank_pins 0] getAvgXY] 2]]

# root beside the pin, then outward from the hub's channels, one hop a channel
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set master [$db findMaster $trunk_cell]
set root_net [trunk_buffer clk_trunk_root $master $pin_x [expr {$core_low + 1.0}] $clock_net]
assign_ndr -ndr clock_trunk -net [$root_net getName]
set trunk_nets [list [$root_net getName]]
foreach side {west east} order {{3 2 1 0} {4 5 6 7}} {
  set in $root_net
  foreach k $order {
    lassign [lindex $channels $k] x0 x1
    set in [trunk_buffer clk_trunk_$k $master [expr {($x0 + $x1) / 2}] $trunk_y $in]
    assign_ndr -ndr clock_trunk -net [$in getName]
    lappend trunk_nets [$in getName]
    [lindex $bank_pins $k] connect $in
  }
}
route_nets_on_layers M6-M7 $trunk_nets
global_connect
detailed_placement

set_propagated_clock [all_clocks]

source flow/top/clock_balance.tcl

# the top's register mean at SS and each bank's register mean, on estimated wires
proc trunk_measure {} {
  global bank_pins register_pins
  estimate_parasitics -placement
  set mean [register_mean $register_pins SS]
  set banks [lmap iterm $bank_pins {
    expr {[clock_middle [get_pins [[$iterm getInst] getName]/clk] SS] + [bank_mean SS]}
  }]
  list $mean $banks
}

# Port budgets count from the mean clock arrival over every register, the banks' included in flat
# timing, while the top's own timing counts from its own registers alone. The banks' register
# means must therefore meet the top's, and the register tree starts later while the latest bank,
# undelayed, is still past that mean.
set register_pins [top_register_pins]
set step_limit 12
lassign [trunk_measure] mean banks
puts [format "clock trunk: register mean %.1f ps, bank register means %s ps" $mean \
  [join [lmap bank $banks { format %.1f $bank }] " "]]
set register_root [lsearch -all -inline -not -exact \
  [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] \
  [[$block findInst clk_trunk_root] findITerm A]]
set register_loads [lmap iterm $register_root { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set steps 0
while {[tcl::mathfunc::max {*}$banks] > $mean + 4.0 && $steps < $step_limit} {
  insert_buffer -buffer_cell $delay_cell -load_pins $register_loads -buffer_name clk_register_delay \
    -net_name clk_register_delay_net -location [list $pin_x [expr {$core_low + 3.0}]]
  lassign [trunk_measure] mean banks
  incr steps
}
puts [format "clock trunk: %d delay buffers ahead of the register tree, register mean %.1f ps" $steps $mean]

# Then each bank waits, one delay buffer at its pin at a time, for the top's register mean. A
# buffer that would take it past that comes out again, since padded branches came out slower once
# routed than on these estimates; the ECO stage trims the rest on extracted wires.
foreach pin $bank_pins k {0 1 2 3 4 5 6 7} {
  set steps 0
  set name [[$pin getInst] getName]/clk
  lassign [$pin getAvgXY] found x y
  while {[lindex $banks $k] < $mean && $steps < $step_limit} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -buffer_name clk_bank_delay_$k \
      -net_name clk_bank_delay_net_$k -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lassign [trunk_measure] mean banks
    if {[lindex $banks $k] > $mean + 2.0} {
      set buffer [[[$pin getNet] getFirstOutput] getInst]
      set feed [[$buffer findITerm A] getNet]
      set spare [$pin getNet]
      $pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $spare
      $pin connect $feed
      lassign [trunk_measure] mean banks
      break
    }
    incr steps
  }
  puts [format "clock trunk: bank %d, %d delay buffers, register mean %.1f against %.1f ps" $k $steps \
    [lindex $banks $k] $mean]
}

# In shift mode both clocks come from the one shift clock, and the crossings between them are timed
# as synchronous. apb_pclk's tree alone is about 240 ps shorter than clk's, so it starts later by
# delay buffers at its root until its registers meet the mean of clk's.
set apb_port [$block findBTerm apb_pclk]
set apb_net [$apb_port getNet]
set apb_x [ord::dbu_to_microns [expr {([[$apb_port getBBox] xMin] + [[$apb_port getBBox] xMax]) / 2}]]
set apb_y [ord::dbu_to_microns [expr {([[$apb_port getBBox] yMin] + [[$apb_port getBBox] yMax]) / 2}]]
set apb_pins [lmap pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[clock_arrival $pin apb_pclk] eq ""} continue
  set pin
}]
proc apb_mean {} {
  global apb_pins
  estimate_parasitics -placement
  set times [lmap pin $apb_pins { tcl::mathop::/ [tcl::mathop::+ {*}[clock_window $pin SS apb_pclk]] 2.0 }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set apb_arrival [apb_mean]
set apb_start $apb_arrival
set steps 0
while {$apb_arrival < $mean - 8.0 && $steps < 24} {
  set apb_loads [lmap iterm [$apb_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $delay_cell -load_pins $apb_loads -buffer_name apb_pclk_delay \
    -net_name apb_pclk_delay_net -location [list [expr {$apb_x + 2.0}] $apb_y]
  set apb_arrival [apb_mean]
  incr steps
}
puts [format "clock trunk: apb_pclk, %d delay buffers, registers %.1f ps to %.1f ps against %.1f" $steps \
  $apb_start $apb_arrival $mean]
global_connect
detailed_placement
