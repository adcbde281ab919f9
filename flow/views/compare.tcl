set corner $::env(COMPARE_CORNER)
set design $::env(DESIGN)
set work $::env(COMPARE_WORK)
set_thread_count $::env(THREADS)

# port declarations of the level, from its netlist's header
set file [open $::env(COMPARE_NETLIST)]
set header {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} break
  append header $line "\n"
}
close $file
regexp {module\s+\S+\s*\(([^)]*)\);} $header -> port_list
set port_names [lmap name [split $port_list ","] { string trim $name }]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $header]

if {$::env(COMPARE_SIDE) eq "layout"} {
  # the routed level on its own, as handed over: netlist, extracted wires, cells of one corner
  source $::env(CORNERS_TCL)
  read_corner $corner
  read_verilog $::env(COMPARE_NETLIST)
  link_design $design
  read_spef $::env(COMPARE_SPEF)
  report_parasitic_annotation -report_unannotated
} else {
  # the level's Liberty of this corner as one cell, in a netlist of its own
  read_liberty $::env(COMPARE_LIB)
  set model [open $work/${design}_model.v w]
  puts $model "module ${design}_model ([join $port_names {, }]);"
  foreach declaration $declarations {
    puts $model "  [string trim $declaration]"
  }
  set connections [lmap name $port_names { format ".%s(%s)" $name $name }]
  puts $model "  $design u_model ([join $connections {, }]);"
  puts $model "endmodule"
  close $model
  read_verilog $work/${design}_model.v
  link_design ${design}_model
}

# The handed-over constraints as the Liberty was written from them: no driving cell, no case
# analysis and no uncertainty, and zero port delays set below. Both sides keep the derates. The
# model's delay arcs are written without them, and its setup and hold arcs already hold the
# derated paths inside, which a cell derate leaves as they are.
set file [open $::env(COMPARE_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set dropped {set_input_delay set_output_delay set_driving_cell set_case_analysis set_clock_uncertainty current_design}
set constraints [open $work/${design}_${corner}_$::env(COMPARE_SIDE).sdc w]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)} $line -> command] && $command in $dropped} continue
  puts $constraints $line
}
close $constraints
read_sdc $work/${design}_${corner}_$::env(COMPARE_SIDE).sdc

# Each port is timed from or to its clock's edge at the clock port. An input's setup and hold
# are then the period less its setup slack and its negated hold slack, and an output's late and
# early clock-to-output delays the period less its setup slack and its hold slack.
set ports $::env(COMPARE_PORTS)
foreach name $ports {
  set clock [expr {[string match apb_* $name] ? "apb_pclk" : "clk"}]
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return - }
  format %.1f $value
}

set figures [open $::env(COMPARE_FIGURES) w]
foreach name $ports {
  set clock [expr {[string match apb_* $name] ? "apb_pclk" : "clk"}]
  set period [get_property [get_clocks $clock] period]
  set port [get_ports $name]
  set late [figure [get_property $port slack_max]]
  set early [figure [get_property $port slack_min]]
  if {[get_property $port direction] eq "input"} {
    set values [list setup [expr {$late eq "-" ? "-" : [figure [expr {$period - $late}]]}] \
      hold [expr {$early eq "-" ? "-" : [figure [expr {-$early}]]}]]
  } else {
    set values [list clock_to_output_late [expr {$late eq "-" ? "-" : [figure [expr {$period - $late}]]}] \
      clock_to_output_early $early]
  }
  foreach {kind value} $values {
    puts $figures "$design $corner $name $kind $value"
  }
}
close $figures
