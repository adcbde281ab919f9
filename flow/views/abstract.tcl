source flow/top/corners.tcl
read_db $::env(VIEW_DB)

# signal pins as placed, M1 to M7 closed over the die
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# The supply pins come out as rails, M6 straps, the M9 straps and only the ends of the M8 straps at
# the die's edges, with M8 and M9 closed over them. The integrator joins the supplies on M8 and
# M9, so the pins keep those two layers with the M8 straps whole, and neither layer is closed,
# so that chip wires can pass between the straps.
set supply_layers {M8 M9}
set strap_layer M8
set straps {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      dict lappend straps [$net getName] [format "        RECT  %s %s %s %s ;" {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
    }
  }
}

set file [open $::env(VIEW_LEF)]
set lines [split [read -nonewline $file] "\n"]
close $file

set kept {}
set section ""
set skip 0
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net]} { set section supply }
  if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set section "" }
  if {[regexp {^\s*OBS\s*$} $line]} { set section obstruction }
  if {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} { set section "" }
  if {$section eq "" } { set skip 0 }
  if {$section ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set in_list [expr {$layer in $supply_layers}]
    set skip [expr {$section eq "supply" ? !$in_list : $in_list}]
    if {$section eq "supply" && $layer eq $strap_layer} {
      lappend kept $line {*}[dict get $straps $net]
      set skip 1
      continue
    }
  }
  if {$section eq "supply" && [regexp {^\s*END\s*$} $line]} { set skip 0 }
  if {!$skip} { lappend kept $line }
}

set file [open $::env(VIEW_LEF) w]
puts $file [join $kept "\n"]
close $file
