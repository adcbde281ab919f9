# Utilization of one level at one stage, from its DEF, fillers left out. The top's core as read
# back from a DEF ends at the last row, and its banks fill their outlines, so there the hub is held
# to the figures with the top's own cells, and the plain channels between banks to their width.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
if {![file readable $::env(UTIL_DEF)]} {
  puts "FAIL cannot read $::env(UTIL_DEF)"
  exit 1
}
read_def $::env(UTIL_DEF)

set level $::env(UTIL_LEVEL)
set stage $::env(UTIL_STAGE)
set start $::env(UTIL_START)
set tolerance $::env(UTIL_TOLERANCE)
set most $::env(UTIL_MAX)
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / [ord::microns_to_dbu 1] ** 2}
}

# the floorplan against the start, every later stage against the upper bound
proc judge {name utilization} {
  global stage start tolerance most
  if {$stage eq "floorplan"} {
    puts [format "%s, floorplan: %.1f %%, start %s %% within %s points" $name $utilization $start $tolerance]
    if {abs($utilization - $start) > $tolerance} {
      fail [format "%s starts at %.1f %%, not within %s points of %s %%" $name $utilization $tolerance $start]
    }
  } else {
    puts [format "%s, %s: %.1f %% (start %s %%, at most %s %%)" $name $stage $utilization $start $most]
    if {$utilization > $most} { fail [format "%s is at %.1f %% after %s, over %s %%" $name $utilization $stage $most] }
  }
}

# cells, taps and macros; the top keeps its own cells apart from the banks
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [ord::microns_to_dbu 1] ** 2}]
set used 0.0
set own {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um2 $master]}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { lappend own $inst }
}
if {[llength $own] == 0} { fail "no cells in $::env(UTIL_DEF)" }
set utilization [expr {100.0 * $used / $core_area}]

if {$level ne "top"} {
  puts [format "%s, %s: core %.3f x %.3f um" $::env(UTIL_NAME) $stage [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  judge $::env(UTIL_NAME) $utilization
} else {
  source flow/top/geometry.tcl
  if {[llength $bank_boxes] != 8} { fail "[llength $bank_boxes] banks, not 8" }

  # hub: at the floorplan every top cell over the hub's area, as the outline was sized, and
  # once placed the cells standing in it
  set hub_area [expr {([lindex $hub 1] - [lindex $hub 0]) * ($core_high - $core_low)}]
  set area 0.0
  foreach inst $own {
    if {$stage ne "floorplan"} {
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x <= [lindex $hub 0] || $x >= [lindex $hub 1]} continue
    }
    set area [expr {$area + [um2 [$inst getMaster]]}]
  }
  judge "$::env(UTIL_NAME) hub" [expr {100.0 * $area / $hub_area}]

  # plain channels: the west end and the gaps between neighbouring banks, W4 to E4
  set widest $::env(UTIL_CHANNEL)
  set positions {W4 W3 W2 W1 E1 E2 E3 E4}
  set gaps [list "west end" [lindex $bank_boxes 0 0]]
  for {set k 0} {$k < 7} {incr k} {
    if {$k == 3} continue
    lappend gaps "[lindex $positions $k]/[lindex $positions [expr {$k + 1}]]" \
      [expr {[lindex $bank_boxes [expr {$k + 1}] 0] - [lindex $bank_boxes $k 1]}]
  }
  foreach {name width} $gaps {
    puts [format "channel %s: %.3f um" $name $width]
    if {$width > $widest + 0.0005} { fail [format "channel %s is %.3f um wide, over %s um" $name $width $widest] }
  }
  puts [format "hub with its two channels, W1 to E1: %.3f um" [expr {[lindex $bank_boxes 4 0] - [lindex $bank_boxes 3 1]}]]
}

if {$failures} { exit 1 }
