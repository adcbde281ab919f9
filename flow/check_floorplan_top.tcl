set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(BANK_LEF)
read_def $::env(CHECK_DEF)

set stage $::env(CHECK_STAGE)
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc near {a b} { expr {abs($a - $b) < 0.01} }

source flow/top/geometry.tcl
set channel 12.0
puts [format "%s: die %.3f x %.3f um, hub %.3f to %.3f um" $stage $die_width $height {*}$hub]

# banks: eight, as tall as the core, west of the hub mirrored (MY) so that the interface faces east, east R0
if {[llength $bank_boxes] != 8} { fail "[llength $bank_boxes] banks, not 8" }
foreach box $bank_boxes position {W4 W3 W2 W1 E1 E2 E3 E4} {
  lassign $box x0 x1 name
  set inst [$block findInst $name]
  set expected [expr {[string index $position 0] eq "W" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} { fail "$position ($name) is [$inst getOrient], not $expected" }
  set bbox [$inst getBBox]
  if {![near [ord::dbu_to_microns [$bbox yMin]] $core_low] || ![near [ord::dbu_to_microns [$bbox yMax]] $core_high]} {
    fail "$position ($name) does not span the core from south to north"
  }
}

# channels: the west end and every gap between partitions 12 um at most, and not much less
lassign $west_end x0 x1
set widths [list "west end" [expr {$x1 - $x0}]]
foreach pair $channels label {W4/W3 W3/W2 W2/W1 W1/hub hub/E1 E1/E2 E2/E3 E3/E4} {
  lappend widths $label [expr {[lindex $pair 1] - [lindex $pair 0]}]
}
lappend widths "east end" [expr {$die_width - [lindex $bank_boxes 7 1]}]
foreach {label width} $widths {
  if {$label eq "east end"} {
    if {$width > 0.01} { fail [format "E4 is %.3f um short of the east edge" $width] }
  } elseif {$width > $channel + 0.001 || $width < $channel - 0.1} {
    fail [format "channel %s is %.3f um wide, not 12 um" $label $width]
  }
}
set hub_width [expr {[lindex $hub 1] - [lindex $hub 0]}]
if {$hub_width < 30.0} { fail [format "the hub is %.3f um wide" $hub_width] }

# utilization of the hub: at the floorplan the top's logic cells over the hub, once placed the
# cells standing in the hub; taps, fillers and decaps are left out, as in the utilization check
set dbu2 [expr {double([ord::microns_to_dbu 1]) ** 2}]
set hub_area [expr {$hub_width * ($core_high - $core_low)}]
set logic 0.0
set inside 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu2}]
  set logic [expr {$logic + $area}]
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x > [lindex $hub 0] && $x < [lindex $hub 1]} { set inside [expr {$inside + $area}] }
}
if {$stage eq "floorplan"} {
  set utilization [expr {100.0 * $logic / $hub_area}]
  puts [format "%s: top cells %.1f um2, %.1f %% of the hub" $stage $logic $utilization]
  if {$utilization < 58.0 || $utilization > 66.0} { fail [format "hub utilization %.1f %%, not within 4 points of 62 %%" $utilization] }
} else {
  set utilization [expr {100.0 * $inside / $hub_area}]
  puts [format "%s: cells in the hub %.1f um2, %.1f %%" $stage $inside $utilization]
  if {$utilization > 80.0} { fail [format "hub utilization %.1f %% after %s, over 80 %%" $utilization $stage] }
}

# pins: core ports north over their channel; walk, fill, invalidate, clk and rst_n south over the
# hub and its channels, in the middle third; apb and scan west; M7 wherever a pin is over a bank
set third [expr {$die_width / 3}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^core([0-7])_} $name -> core]} {
    lassign [lindex $channels $core] low high
    set side north
  } elseif {[regexp {^(walk_|fill_|inv_|clk$|rst_n$)} $name]} {
    set low [expr {max([lindex $channels 3 0], $third)}]
    set high [expr {min([lindex $channels 4 1], 2 * $third)}]
    set side south
  } elseif {[regexp {^(apb_|scan_)} $name]} {
    set side west
  } else {
    fail "pin $name belongs to no group"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      switch $side {
        north { set on_edge [expr {abs($y - $height) < 0.5}] }
        south { set on_edge [expr {$y < 0.5}] }
        west { set on_edge [expr {$x < 0.5}] }
      }
      if {!$on_edge} { fail "pin $name is not on the $side edge ($x, $y)"; continue }
      if {$side ne "west" && ($x < $low || $x > $high)} {
        fail [format "pin %s at x %.3f um is outside %.3f to %.3f um" $name $x $low $high]
      }
      if {$side ne "west" && $layer ni {M3 M5 M7}} { fail "pin $name is on $layer" }
      if {$side eq "west" && $layer ni {M4 M6}} { fail "pin $name is on $layer" }
      foreach box $bank_boxes {
        if {$side ne "west" && $x > [lindex $box 0] && $x < [lindex $box 1] && $layer ne "M7"} {
          fail "pin $name is over bank [lindex $box 2] on $layer"
        }
      }
    }
  }
}

# port stages: after placement each one's cells stand in the top part of its channel. The clock
# tree stage takes the regions off, and its legalizing moved three flops of port stage 4 by 1.46 um
# west, their left edges 0.38 um into the hub (read from the 1.0 top's tree-stage DEF), so the rule
# is a placement rule and is not applied to later layouts.
if {$stage eq "place"} {
  foreach inst [$block getInsts] {
    if {![regexp $::env(PORT_STAGE_PATTERN) [$inst getName] -> port]} continue
    lassign [lindex $channels $port] low high
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    if {$x0 < $low || $x1 > $high || $y0 < $height / 2} {
      fail [format "port stage %d cell %s at (%.1f, %.1f) is outside the top of its channel" $port [$inst getName] $x0 $y0]
    }
  }
}

# routing layers: signals up to the level's top layer, supply straps on M8 and M9
set top [[[ord::get_db_tech] findLayer $::env(TOP_LAYER)] getRoutingLevel]
if {$top != 7} { fail "the flow routes signals up to $::env(TOP_LAYER), not M7" }
set def [open $::env(CHECK_DEF)]
set section ""
set above 0
set supply {}
set power 0
while {[gets $def line] >= 0} {
  if {[regexp {^(PINS|SPECIALNETS|NETS) } $line -> section]} continue
  if {[regexp {^END (PINS|SPECIALNETS|NETS)} $line]} { set section ""; continue }
  if {[regexp {^\s*- } $line]} { set power [regexp {USE (POWER|GROUND)} $line] }
  if {$section eq "SPECIALNETS"} {
    foreach layer [regexp -all -inline {\mM[89]\M} $line] { dict set supply $layer 1 }
  } elseif {$section ne "" && !$power && [regexp {\m(M8|M9|Pad)\M} $line]} {
    incr above
  }
}
close $def
if {$above} { fail "$above signal pin or wire statements above M7" }
foreach layer {M8 M9} {
  if {![dict exists $supply $layer]} { fail "no supply straps on $layer" }
}

# scan: every flop but the reset synchronizers is a scan flop; lockup latches are allowed
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF|^DHL} $master] && ![string match DFFASR* $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
}
puts "$stage: $scan_flops scan flops"

# scan: after placement every scan flop lies on exactly one chain from scan_in[k] to scan_out[k],
# which passes exactly one bank chain, and apb_pclk flops only ahead of a lockup latch; buffers and
# inverters that repair put on a chain are passed through
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
if {$stage ne "floorplan"} {
  set seen [dict create]
  set bank_chains [dict create]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set banks 0
    set behind_latch 0
    while 1 {
      if {$net eq "NULL"} { fail "chain $chain is open"; break }
      if {$net eq $in_net} break
      set driver [driver_of $net]
      if {$driver eq ""} { fail "chain $chain: net [$net getName] has no driver"; break }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[dict exists $seen [$inst getName]]} { fail "chain $chain: [$inst getName] is on a chain twice"; break }
        dict set seen [$inst getName] $chain
        incr length
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {($root eq "apb_pclk") != $behind_latch} {
          fail "chain $chain: [$inst getName] on $root is on the wrong side of the lockup latch"
        }
        set net [[$inst findITerm SI] getNet]
      } elseif {$master eq "stlb_bank"} {
        set pin [[$driver getMTerm] getName]
        if {![regexp {^scan_out\[([01])\]$} $pin -> part]} { fail "chain $chain passes bank pin $pin"; break }
        if {[dict exists $bank_chains "[$inst getName] $part"]} { fail "chain $chain: bank [$inst getName] chain $part twice"; break }
        dict set bank_chains "[$inst getName] $part" $chain
        incr banks
        set net [[$inst findITerm "scan_in\[$part\]"] getNet]
      } elseif {[string match DLL* $master]} {
        set behind_latch 1
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        fail "chain $chain: [$inst getName] ($master) lies on the chain"
        break
      }
    }
    if {$banks != 1} { fail "chain $chain passes $banks bank chains, not 1" }
    puts "$stage: chain $chain has $length hub flops and $banks bank chain"
  }
  if {[dict size $bank_chains] != 2 * [llength $bank_boxes]} { fail "[dict size $bank_chains] bank chains are on the top's chains" }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      fail "[$inst getName] is on no chain"
    }
  }
}

if {$failures} {
  puts "$stage: $failures failures"
  exit 1
}
puts "$stage: floorplan and scan targets met"
