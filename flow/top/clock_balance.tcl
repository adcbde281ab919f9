# The banks' own clock arrivals at each corner, from the routed bank with its clk pin at 0: first
# and last over its registers and SRAMs, and the mean of its registers, each register midway
# between its early and late arrival as port budgets take it
set bank_inside {}
set file [open $::env(BANK_RANGES)]
while {[gets $file line] >= 0} {
  lassign $line corner clock kind count first last
  if {$clock eq "clk"} { dict set bank_inside $corner $kind [list $first $last] }
}
close $file

proc bank_first {corner} {
  tcl::mathfunc::min {*}[lmap kind {register macro} { lindex [dict get $::bank_inside $corner $kind] 0 }]
}

proc bank_last {corner} {
  tcl::mathfunc::max {*}[lmap kind {register macro} { lindex [dict get $::bank_inside $corner $kind] 1 }]
}

proc bank_mean {corner} {
  lindex [dict get $::bank_inside $corner mean] 0
}

proc bank_late_mean {corner} {
  lindex [dict get $::bank_inside $corner late_mean] 0
}

# early and late arrival of a clock's rising edge at a clock pin, or nothing
proc clock_window {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} { return {} }
  list $early $late
}

proc clock_arrival {pin {clock clk}} {
  lindex [clock_window $pin SS $clock] 1
}

proc clock_middle {pin corner} {
  lassign [clock_window $pin $corner] early late
  expr {($early + $late) / 2}
}

# the top's own clk registers, clock gates and banks apart
proc top_register_pins {} {
  lmap pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "stlb_bank" || [string match ICG* $master]} continue
    if {![llength [clock_window $pin SS]]} continue
    set pin
  }
}

proc register_mean {pins corner} {
  set times [lmap pin $pins { clock_middle $pin $corner }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# {corner mean} of the top's own registers
proc register_means {corners} {
  set pins [top_register_pins]
  set means {}
  foreach corner $corners {
    dict set means $corner [register_mean $pins $corner]
  }
  return $means
}

# late times of clk's rising edge at a pin at SS, rise and fall of the data, from report_arrival
# or report_required
proc late_times {kind pin} {
  with_output_to_variable text [list report_$kind -scene SS -digits 3 $pin]
  set times {}
  foreach line [split $text "\n"] {
    if {![string match "(clk ^)*" $line]} continue
    foreach {-> early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $line] { lappend times $late }
  }
  return $times
}

# a bank's register mean against the top's, at one corner
proc bank_offset {pin corner top_mean} {
  expr {[clock_middle $pin $corner] + [bank_mean $corner] - $top_mean}
}
