source flow/top/session.tcl
source flow/top/clock_balance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Delay buffers at each bank's clk pin, planned on the routed wires: one more or one fewer while
# that brings the bank's register mean nearer the top's, summed over SS and FF, so that flat timing
# and the top's own timing count port budgets from the same mean. The effect of one buffer is
# measured by a trial at each pin, which this session does not keep; the ECO stage then makes the
# planned change within an incremental route. Banks whose first sink then comes more than the skew
# goal before the latest sink of either level get more. The goal is the specification's limit
# less 5 ps, which are kept in hand for the ECO's own routing and the difference between this
# extraction and sign-off's, since the repair after it changes no clock net.
set skew_goal [expr {$::env(CLOCK_SKEW_LIMIT) - 5.0}]
set delay_cell BUFx4_ASAP7_75t_L
set corners {SS FF}
set register_pins [top_register_pins]
set register_last [tcl::mathfunc::max {*}[lmap pin $register_pins { clock_arrival $pin }]]
set top_mean [register_means $corners]
set bank_pins [lmap pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "stlb_bank"} continue
  get_full_name $pin
}]

# delay buffers already in a chain at a pin, nearest first
proc delay_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clk_*_delay_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# offsets and arrivals of every bank first, since a trial changes the wires' loads
set arrivals {}
foreach pin $bank_pins {
  set offset {}
  foreach corner $corners {
    dict set offset $corner [bank_offset $pin $corner [dict get $top_mean $corner]]
  }
  dict set arrivals $pin [list [clock_arrival $pin] 0.0 0 0 $offset {}]
}

foreach pin $bank_pins {
  lassign [dict get $arrivals $pin] arrival arrival_step count chain offset
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y

  # trial buffer
  set feed [$iterm getNet]
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name clk_eco_trial \
    -net_name clk_eco_trial_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set step {}
  foreach corner $corners {
    dict set step $corner [expr {[bank_offset $pin $corner [dict get $top_mean $corner]] - [dict get $offset $corner]}]
  }
  set arrival_step [expr {[clock_arrival $pin] - $arrival}]
  set spare [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy [[$spare getFirstOutput] getInst]
  odb::dbNet_destroy $spare
  $iterm connect $feed

  # buffers to add (or, below zero, to take out of the chain), by the summed offset
  set chain [llength [delay_chain $iterm]]
  set best 0
  set best_sum 1e9
  for {set count -$chain} {$count <= 6} {incr count} {
    set sum [tcl::mathop::+ {*}[lmap corner $corners {
      expr {abs([dict get $offset $corner] + $count * [dict get $step $corner])}
    }]]
    if {$sum < $best_sum - 0.01} {
      set best $count
      set best_sum $sum
    }
  }
  dict set arrivals $pin [list $arrival $arrival_step $best $chain $offset $step]
}

# skew goal against the latest sink of either level after the plan
proc planned_arrival {item} {
  lassign $item arrival arrival_step count
  expr {$arrival + $count * $arrival_step}
}
for {set round 0} {$round < 6} {incr round} {
  set latest $register_last
  dict for {pin item} $arrivals { set latest [expr {max($latest, [planned_arrival $item] + [bank_last SS])}] }
  set changed 0
  dict for {pin item} $arrivals {
    if {[planned_arrival $item] + [bank_first SS] < $latest - $skew_goal} {
      dict set arrivals $pin [lreplace $item 2 2 [expr {[lindex $item 2] + 1}]]
      set changed 1
    }
  }
  if {!$changed} break
}

set earliest 1e9
dict for {pin item} $arrivals { set earliest [expr {min($earliest, [planned_arrival $item] + [bank_first SS])}] }
puts [format "eco plan: latest sink %.1f ps, earliest bank sink %.1f ps at SS, skew goal %.1f ps" $latest $earliest $skew_goal]

set plan [open $::env(ECO_PLAN) w]
dict for {pin item} $arrivals {
  lassign $item arrival arrival_step count chain offset step
  set after [join [lmap corner $corners {
    format "%s %+.1f" $corner [expr {[dict get $offset $corner] + $count * [dict get $step $corner]}]
  }] ", "]
  puts $plan [list $pin $count]
  puts [format "eco plan: %s, chain of %d, %+d delay buffers of %s, register mean against the top's from %s to %s" \
    $pin $chain $count [join [lmap corner $corners { format "%s %+.1f" $corner [dict get $step $corner] }] ", "] \
    [join [lmap corner $corners { format "%s %+.1f" $corner [dict get $offset $corner] }] ", "] $after]
}
close $plan
