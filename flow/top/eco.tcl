source flow/top/session.tcl
source flow/top/clock_balance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# The clock trunk was balanced on estimated wires, and the routed trunk and register tree come out
# apart from those estimates. The plan made on the routed wires gives each bank's clk pin delay
# buffers to add, or to take out of the chain that the clock tree stage put there.
set delay_cell BUFx4_ASAP7_75t_L
set corners {SS FF}
set top_mean [register_means $corners]

proc offsets {pin} {
  global corners top_mean
  join [lmap corner $corners { format "%s %+.1f" $corner [bank_offset $pin $corner [dict get $top_mean $corner]] }] ", "
}

global_route -start_incremental
set touched {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
  lassign $line pin count
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y
  set feed [$iterm getNet]
  for {set step 0} {$step < $count} {incr step} {
    set suffix [string map {. _ / _ [ _ ] _} $pin]_[expr {$step + 1}]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name clk_eco_delay_$suffix \
      -net_name clk_eco_delay_net_$suffix -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  for {set step 0} {$step > $count} {incr step -1} {
    set spare [$iterm getNet]
    set buffer [[$spare getFirstOutput] getInst]
    set upstream [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $spare
    $iterm connect $upstream
  }
  if {$count > 0} { lappend touched $feed }
  if {$count < 0} { lappend touched [$iterm getNet] }
  puts [format "eco: %s, %+d delay buffers" $pin $count]
}
close $file
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength [get_cells -quiet clk_eco_delay_*]]} { set_dont_touch [get_cells clk_eco_delay_*] }
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Port paths without the credit of a shared clock path. The top's own timing counts port delays
# from a hub register and removes the pessimism of the clock path that this register shares with
# the port's register. Flat timing counts them from a register inside a bank, and an integrator
# from one outside the block, and neither shares that path. At FF, flat timing read the core
# outputs' hold 28 ps below the top's own timing (19 ps of shared path and 8 ps between the two
# reference registers' late arrivals). At SS it read core1's inputs 33 ps later (23 ps of shared
# path), and at FF apb_psel's hold 6 ps short. The repair below therefore sees every port delay
# of the constraints that counts from a reference register 35 ps later on late paths and 30 ps
# earlier on early ones, and the constraints' values return after it.
set port_delay_lines {}
set file [open $::env(SDC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set (\w+) \[get_ports } $line]} { uplevel #0 $line }
  if {[regexp {^set_(input|output)_delay \{\*\}\$(clk|apb)_outside -(max|min) ([0-9.]+) (.+)$} $line]} {
    lappend port_delay_lines $line
  }
}
close $file
if {![llength $port_delay_lines]} { error "no port delays from a reference register in $::env(SDC)" }
if {![info exists clk_outside]} { set clk_outside [at_mean_arrival clk] }
if {![info exists apb_outside]} { set apb_outside [at_mean_arrival apb_pclk] }

proc port_delays {late early} {
  foreach line $::port_delay_lines {
    regexp {^(set_\w+_delay \S+) -(max|min) ([0-9.]+) (.+)$} $line -> command side value ports
    set value [expr {$side eq "max" ? $value + $late : $value - $early}]
    uplevel #0 "$command -$side $value $ports"
  }
}

# Bank input budgets. The top's own timing sees each bank's actual input arcs, which are shorter
# than its budget allows, so a path into a bank can spend time that the budget leaves to the bank:
# E4's requests arrived 635 ps after its register mean against 570 ps. For the last repair each
# bank input gets a max delay that puts its required time at SS at the bank's late register mean
# plus its budget, as flat timing counts it, and the constraints' checks return after it.
set file [open $::env(BANK_SDC)]
regexp {set_input_delay \{\*\}\$outside -max ([0-9.]+) \$hub_inputs} [read $file] -> input_budget
close $file
set budget_pins {}
set targets {}
foreach bank [get_cells -filter "ref_name == stlb_bank" *] {
  set bank_mean_late [expr {[lindex [clock_window [get_pins -of_objects $bank -filter "name == clk"] SS] 1] + [bank_late_mean SS]}]
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    if {![regexp {^(req_|cfg_|rst_n$)} [get_name $pin]]} continue
    lappend budget_pins $pin
    lappend targets [expr {$bank_mean_late + $input_budget}]
  }
}
set_max_delay 0 -to $budget_pins
set timed {}
foreach pin $budget_pins target $targets {
  set required [late_times required $pin]
  if {![llength $required]} continue
  lappend timed $pin [expr {$target - [tcl::mathfunc::max {*}$required]}]
}
foreach {pin delay} $timed {
  set_max_delay $delay -to $pin
}
puts [format "eco: %d bank inputs held to their budget of %s ps" [llength $budget_pins] $input_budget]

# Repair on the new wires with 5 ps of hold and 10 ps of setup in hand: placement alone moved the
# last setup slack from +25 to +1 ps between two runs.
port_delays 35 30
repair_on_routed_wires $platform/rcx_patterns.rules 5 10
port_delays 0 0
unset_path_exceptions -to $budget_pins
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach line [split [read [set file [open $::env(ECO_PLAN)]]] "\n"] {
  if {[llength $line]} { puts "eco: [lindex $line 0] register mean against the top's [offsets [lindex $line 0]]" }
}
close $file
set stage eco
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
