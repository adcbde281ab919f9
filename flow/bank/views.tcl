source flow/bank/corners.tcl
read_corner $::env(VIEW_CORNER)
read_db $::env(STAGE_IN).odb
set stage $::env(VIEW_STAGE)

# parasitics: extracted once routed, else estimated from the placement
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage in {route finish}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# the view's SDC has no driving cells, which would count into every arc
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
}

# abstract: signal pins as placed, M1 to M5 closed over the die
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The rails' ends at the west edge come out as M1 and M2 supply pin shapes. The top joins
  # the supplies on the M5 straps alone, so only those stay.
  set file [open $::env(VIEW_LEF)]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set kept {}
  set supply 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} { set supply 1 }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} { set skip [expr {$layer ne "M5"}] }
    if {$supply && [regexp {^\s*END\s*$} $line]} { set skip 0 }
    if {!$skip} { lappend kept $line }
  }
  set file [open $::env(VIEW_LEF) w]
  puts $file [join $kept "\n"]
  close $file
}
