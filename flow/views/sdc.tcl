source $::env(CORNERS_TCL)
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_corner $corner -corner $corner
}
read_db $::env(VIEW_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Port delays count from the register nearest the mean clock arrival at all three corners,
# which only the routed tree gives, so the project's constraints are read after it.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

if {[info exists ::env(SDC_OUT)]} {
  write_sdc -digits 4 $::env(SDC_OUT).new

  # A driving cell is written with the library it was found in, the slow one. The library is
  # dropped so that each corner's session finds the cell in its own.
  set file [open $::env(SDC_OUT).new]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line "" line
    }
    lappend lines $line
  }
  foreach line $lines {
    if {[regexp {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $line]} {
      error "written constraints still call out: $line"
    }
  }
  set text [join $lines "\n"]
  set file [open $::env(SDC_OUT).new w]
  puts -nonewline $file $text
  close $file
}

# figures that the written constraints must give again in a session of their own, with the
# ports that no path constrains
set figures [open $::env(SDC_FIGURES) w]
foreach corner {SS TT FF} {
  puts $figures [format "%s setup %.2f %.2f hold %.2f %.2f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach delay {max min} {
  set open {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set slack [get_property $port slack_$delay]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { lappend open [get_full_name $port] }
  }
  puts $figures "untimed $delay [llength $open]: [lsort $open]"
}
close $figures
