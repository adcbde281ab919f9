source flow/top/session.tcl

# Release 1.1: the error log keeps its first report. In the RTL the capture of bank, way and code
# also needs the valid bit clear. Synthesis merged that capture into the seven registers' D logic,
# where three nets carry it: the hold term (a clear, or no report), reset or clear, and no clear.
# The patch ORs the valid bit into the first two and gates the third with it, for the seven
# capture registers alone. The valid register's own next state does not change.
set log u_hub.u_parity_log
set valid_register {}
set capture_registers {}
set count_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match "$log.*" $name]} continue
  if {[regexp "^$log\\.last_valid\\$" $name]} { set valid_register $inst }
  if {[regexp "^$log\\.last_(bank|way|code)\\\[" $name]} { lappend capture_registers $inst }
  if {[regexp "^$log\\.count\\\[" $name]} { lappend count_registers $inst }
}
if {$valid_register eq "" || [llength $capture_registers] != 7 || [llength $count_registers] != 16} {
  error "eco: error log registers not found ([llength $capture_registers] capture, [llength $count_registers] count)"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}
}

# gates in the fan-in of the given registers' D pins, up to registers and ports
proc fan_in {registers} {
  set cone [dict create]
  set nets [lmap register $registers { [$register findITerm D] getNet }]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set from [driver $net]
    if {$from eq "" || [sequential [$from getInst]]} continue
    set gate [$from getInst]
    if {[dict exists $cone [$gate getName]]} continue
    dict set cone [$gate getName] 1
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $cone
}

# the three nets, found from the valid register's next-state gate, an AOI21: its AND term
# pairs the hold term with the register's own QN, and B is reset or clear, an OR of the reset and
# an inverted no-clear
set valid_n [[$valid_register findITerm QN] getNet]
set valid_gate [[driver [[$valid_register findITerm D] getNet]] getInst]
if {![string match AOI21* [[$valid_gate getMaster] getName]]} {
  error "eco: the valid register's next state is [[$valid_gate getMaster] getName], not an AOI21"
}
foreach pin {A1 A2} other {A2 A1} {
  if {[[$valid_gate findITerm $pin] getNet] eq $valid_n} { set hold [[$valid_gate findITerm $other] getNet] }
}
set reset_or_clear [[$valid_gate findITerm B] getNet]
set no_clear ""
set or_gate [[driver $reset_or_clear] getInst]
foreach iterm [$or_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set from [driver [$iterm getNet]]
  if {$from ne "" && [string match INV* [[[$from getInst] getMaster] getName]]} {
    set no_clear [[[$from getInst] findITerm A] getNet]
  }
}
if {![info exists hold] || $no_clear eq ""} { error "eco: hold or no-clear net not found" }

# loads of a net inside the capture registers' fan-in and outside the counter's
set capture_cone [fan_in $capture_registers]
set count_cone [fan_in $count_registers]
proc capture_loads {net} {
  global capture_cone count_cone capture_registers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $capture_registers $inst] >= 0 && [$iterm getMTerm] ne "NULL" \
        && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads $iterm
    } elseif {[dict exists $capture_cone [$inst getName]] && ![dict exists $count_cone [$inst getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# new gates at the middle of the pins that they join, moved to free sites by the detailed placer
set db [ord::get_db]
set touched {}
proc eco_gate {master name inputs loads} {
  global block db touched
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  set pins {}
  foreach {pin input} $inputs {
    set from [driver $input]
    if {$from ne ""} { lappend pins $from }
    [$inst findITerm $pin] connect $input
    lappend touched $input
  }
  foreach iterm $loads {
    lappend touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend pins $iterm
  }
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
  lappend touched $net
  puts [format "eco: %s %s, %d loads moved to it" $master $name [llength $loads]]
  return $inst
}

set hold_loads [capture_loads $hold]
set reset_loads [capture_loads $reset_or_clear]
set clear_loads [capture_loads $no_clear]
puts [format "eco: %d capture registers, hold %s (%d loads), reset or clear %s (%d), no clear %s (%d)" \
  [llength $capture_registers] [$hold getName] [llength $hold_loads] [$reset_or_clear getName] \
  [llength $reset_loads] [$no_clear getName] [llength $clear_loads]]
if {![llength $hold_loads] || ![llength $reset_loads] || ![llength $clear_loads]} { error "eco: a net has no capture load" }

set valid_inverter [eco_gate INVx2_ASAP7_75t_L eco_first_valid [list A $valid_n] {}]
set valid [[$valid_inverter findITerm Y] getNet]
eco_gate OR2x2_ASAP7_75t_L eco_first_hold [list A $hold B $valid] $hold_loads
eco_gate OR2x4_ASAP7_75t_L eco_first_reset_or_clear [list A $reset_or_clear B $valid] $reset_loads
eco_gate AND2x2_ASAP7_75t_L eco_first_capture [list A $no_clear B $valid_n] $clear_loads
set eco_cells [lmap name {eco_first_valid eco_first_hold eco_first_reset_or_clear eco_first_capture} { $block findInst $name }]

# Only the new gates may move: every other cell is locked for the detailed placer and set back to
# its own status after it.
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} continue
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
global_connect
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %s at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Only the touched nets are routed again. The router's repair also moved the wires of six
# neighbours of the new gates when they were free, so every other net is held as special while
# the router runs and set back after it.
set touched [lsort -unique $touched]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  $net setSpecial
  lappend held $net
}
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
foreach net $held {
  $net clearSpecial
}
drt::check_drc -output_file $reports/eco_check_drc.rpt
puts "eco: [llength $touched] nets routed again, [llength $held] held: [lsort [lmap net $touched { $net getName }]]"

# the new paths on extracted wires, at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set outputs [get_pins eco_first_*/Y]
foreach corner {SS FF} {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text { report_checks -through $outputs -path_delay $delay -corner $corner -digits 1 \
      -fields {slew cap fanout} }
    puts $text
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { error "eco: no $check path through the new gates at $corner" }
    puts [format "eco: %s %s worst slack through the new gates %.1f ps" $corner $check $slack]
    if {$slack < 0} { error "eco: the new gates need repair, $check slack $slack ps at $corner" }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set stage eco
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
