source flow/top/corners.tcl
define_corners SS FF
read_corner SS -corner SS
read_corner FF -corner FF
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set reports $::env(REPORTS)
set block [ord::get_db_block]
source $::env(LAYOUT_SETTINGS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# The clock trunk was balanced on estimated wires, and the routed trunk reaches the far banks
# sooner than estimated. Banks whose first clock pin inside (an SRAM) now comes more than the skew
# goal before the latest register of either level get delay buffers at their clk pin, measured on
# the routed wires. The goal keeps 20 ps of the specification's 120 ps in hand.
set skew_goal 100.0
set delay_cell BUFx4_ASAP7_75t_L
set step_limit 6

set inside_first {}
set inside_last {}
set file [open $::env(BANK_RANGES)]
while {[gets $file line] >= 0} {
  lassign $line corner clock kind count first last
  if {$corner ne "SS"} continue
  lappend inside_first $first
  lappend inside_last $last
}
close $file
set inside_first [tcl::mathfunc::min {*}$inside_first]
set inside_last [tcl::mathfunc::max {*}$inside_last]

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 2 $pin]
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} { return "" }
  return $late
}

set bank_pins {}
set register_last 0.0
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  if {$master eq "stlb_bank"} {
    lappend bank_pins [get_full_name $pin]
    continue
  }
  set late [clock_arrival $pin]
  if {$late ne "" && $late > $register_last} { set register_last $late }
}
proc latest_sink {} {
  global bank_pins register_last inside_last
  set last $register_last
  foreach pin $bank_pins {
    set last [expr {max($last, [clock_arrival $pin] + $inside_last)}]
  }
  return $last
}

global_route -start_incremental
set touched {}
set earliest [expr {[latest_sink] - $skew_goal}]
foreach pin $bank_pins {
  set steps 0
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set start [clock_arrival $pin]
  set feed [$iterm getNet]
  while {[clock_arrival $pin] + $inside_first < $earliest && $steps < $step_limit} {
    incr steps
    set suffix [string map {. _ / _ [ _ ] _} $pin]_$steps
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name clk_eco_delay_$suffix \
      -net_name clk_eco_delay_net_$suffix -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set earliest [expr {[latest_sink] - $skew_goal}]
  }
  if {$steps > 0} { lappend touched $feed }
  puts [format "eco: %s %.1f ps, %d delay buffers, now %.1f ps, earliest allowed %.1f ps" $pin $start $steps \
    [clock_arrival $pin] [expr {$earliest - $inside_first}]]
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength [get_cells -quiet clk_eco_delay_*]]} { set_dont_touch [get_cells clk_eco_delay_*] }
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Repair on the new wires with 8 ps of hold and 10 ps of setup in hand: placement alone moved the
# last setup slack from +25 to +1 ps between two runs, and flat timing reads hold at the ports about
# 12 ps below the top's own timing.
repair_on_routed_wires $platform/rcx_patterns.rules 8 10
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage eco
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
