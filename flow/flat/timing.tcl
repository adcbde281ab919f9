source flow/flat/cells.tcl
set mode $::env(FLAT_MODE)

# both levels, linked flat; the bank is its netlist here, not its timing view
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

# wires of the top, and the bank's wires once for each instance
read_spef $::env(TOP_SPEF)
set banks [lsort [lmap cell [get_cells -filter "ref_name == $::env(BANK_DESIGN)" *] { get_full_name $cell }]]
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# the top's constraints, after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints have no SRAM of their own, so the bank's 10% derate on its typical-only SRAM
# model is set here, as the bank's constraints set it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# slack of the mode at this corner
set summary [open $reports/summary.rpt w]
puts $summary [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

# bank pins by group, with the leaf pins on their nets inside the bank
proc port_group {name} {
  foreach group {req rsp err cfg} {
    if {[string match ${group}_* $name]} { return ${group}_* }
  }
  regsub {\[.*} $name "" name
  return $name
}

set inside {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [get_name $pin]
    if {$name eq "clk"} continue
    set direction [get_property $pin direction]
    set leaves [get_pins -quiet -of_objects [get_nets $bank/$name] -filter "direction == $direction"]
    dict set inside $bank $name [list [port_group $name] $direction $leaves]
  }
}

# worst paths that cross a bank's edge, and the worst slack at each instance's pins
set bank_inputs {}
set bank_outputs {}
dict for {bank pins} $inside {
  dict for {name item} $pins {
    lassign $item group direction leaves
    if {$direction eq "input"} { lappend bank_inputs $bank/$name } else { lappend bank_outputs $bank/$name }
  }
}
foreach {kind pins} [list into $bank_inputs out_of $bank_outputs] {
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -through [get_pins $pins] -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $reports/${kind}_bank_$check.rpt
  }
}

set worst [open $reports/bank_slack.rpt w]
puts $worst "instance, worst setup and hold slack into the bank, and out of it (ps)"
dict for {bank pins} $inside {
  set slack [dict create input_max {} input_min {} output_max {} output_min {}]
  dict for {name item} $pins {
    lassign $item group direction leaves
    foreach leaf $leaves {
      foreach delay {max min} {
        set value [get_property $leaf slack_$delay]
        if {$value ne "" && $value < 1e10} { dict lappend slack ${direction}_$delay $value }
      }
    }
  }
  set line $bank
  foreach key {input_max input_min output_max output_min} {
    set values [dict get $slack $key]
    if {[llength $values]} {
      append line [format " %.1f" [tcl::mathfunc::min {*}$values]]
    } else {
      append line " -"
    }
  }
  puts $worst $line
}
close $worst

# {early late} of the rising clk edge's data in a report_arrival or report_required text
proc clk_window {text} {
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![string match "(clk ^)*" $line]} continue
    foreach {-> low high} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $line] {
      lappend early $low
      lappend late $high
    }
  }
  if {![llength $early]} { return {} }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Mean clock arrival at each instance's registers, early and late apart, because a port delay
# given from a reference pin counts from its late arrival on late paths and its early one on
# early paths. SRAMs and clock gates are no registers of the tree.
set register_clocks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} continue
  foreach bank $banks {
    if {[string first $bank/ $name] == 0} {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      set window [clk_window $text]
      if {[llength $window]} { dict lappend register_clocks $bank $window }
      break
    }
  }
}

# Figures of every bank pin, as the bank's constraints would give them: an input's arrival at
# the loads behind the pin, and for an output the delay to the capturing register's D pin plus
# its setup (less its hold) with the capture clock's offset, both from the mean arrival.
set period [get_property [get_clocks clk] period]
set setup_uncertainty 30.0
set hold_uncertainty 10.0
set figures [open $reports/pins.txt w]
dict for {bank pins} $inside {
  set windows [dict get $register_clocks $bank]
  set count [llength $windows]
  set mean_early [expr {[tcl::mathop::+ {*}[lmap window $windows { lindex $window 0 }]] / $count}]
  set mean_late [expr {[tcl::mathop::+ {*}[lmap window $windows { lindex $window 1 }]] / $count}]
  puts $figures [format "clock %s %s %s %d %.1f %.1f" $mode $corner $bank $count $mean_early $mean_late]
  dict for {name item} $pins {
    lassign $item group direction leaves
    set early {}
    set late {}
    foreach leaf $leaves {
      with_output_to_variable text [list report_[expr {$direction eq "input" ? "arrival" : "required"}] -digits 3 $leaf]
      set window [clk_window $text]
      if {![llength $window]} continue
      lappend early [lindex $window 0]
      lappend late [lindex $window 1]
    }
    if {![llength $early]} {
      puts $figures [format "pin %s %s %s %s %s %s - -" $mode $corner $bank $group $direction $name]
      continue
    }
    if {$direction eq "input"} {
      set largest [expr {[tcl::mathfunc::max {*}$late] - $mean_late}]
      set smallest [expr {[tcl::mathfunc::min {*}$early] - $mean_early}]
    } else {
      set largest [expr {$period + $mean_early - $setup_uncertainty - [tcl::mathfunc::min {*}$late]}]
      set smallest [expr {$mean_late + $hold_uncertainty - [tcl::mathfunc::max {*}$early]}]
    }
    puts $figures [format "pin %s %s %s %s %s %s %.1f %.1f" $mode $corner $bank $group $direction $name $largest $smallest]
  }
}

close $figures

# worst path of each port group in each instance, both ways
set groups [open $reports/groups.rpt w]
dict for {bank pins} $inside {
  set by_group {}
  dict for {name item} $pins {
    lassign $item group direction leaves
    dict lappend by_group $group $bank/$name
  }
  dict for {group names} $by_group {
    foreach delay {max min} {
      puts $groups "== $bank $group $delay"
      with_output_to_variable text [list report_checks -path_delay $delay -through [get_pins $names] -digits 1]
      puts $groups $text
    }
  }
}
close $groups

# worst paths inside the hub and inside each bank, register to register
set clock_pins {}
set data_pins {}
foreach {kind option} {clock_pins -clock_pins data_pins -data_pins} {
  foreach pin [all_registers $option] {
    set owner hub
    regexp {^(g_bank\[[0-7]\]\.u_bank)/} [get_full_name $pin] -> owner
    dict lappend $kind $owner $pin
  }
}
foreach delay {max min} {
  set file [open $reports/inside_$delay.rpt w]
  foreach owner [concat hub $banks] {
    puts $file "== $owner"
    with_output_to_variable text [list report_checks -path_delay $delay -from [dict get $clock_pins $owner] \
      -to [dict get $data_pins $owner] -group_path_count 3 -digits 1]
    puts $file $text
  }
  close $file
}

set file [open $reports/summary.rpt]
puts [read -nonewline $file]
close $file
