set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
read_def $::env(CHECK_DEF)

set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc near {a b} { expr {abs($a - $b) < 0.01} }

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set sram_height 42.0
set halo 1.08
puts [format "%s: die %.3f x %.3f um" $stage $width $height]

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "%s: utilization %.1f %%" $stage $utilization]
if {$stage eq "floorplan" && abs($utilization - 62.0) > 2.0} {
  fail [format "utilization %.1f %% at the floorplan, not within 2 points of 62 %%" $utilization]
}
if {$stage ne "floorplan" && $utilization > 75.0} {
  fail [format "utilization %.1f %% after %s, over 75 %%" $utilization $stage]
}

# SRAMs: flush with the north or south edge, pins facing a channel, the partner across it
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} { lappend srams $inst }
}
if {[llength $srams] != $::env(SRAM_COUNT)} { fail "[llength $srams] SRAMs, not $::env(SRAM_COUNT)" }
foreach sram $srams {
  set name [$sram getName]
  set box [$sram getBBox]
  set orient [$sram getOrient]
  set north [near [um [$box yMax]] $height]
  set south [near [um [$box yMin]] 0.0]
  if {!$north && !$south} { fail "$name is flush with neither the north nor the south edge" }
  set tag [regexp $::env(SRAM_TAG_PATTERN) $name]
  set expected [expr {$tag ? ($north ? "R180" : "MY") : ($north ? "MX" : "R0")}]
  if {$orient ne $expected} { fail "$name is $orient, not $expected" }

  # the pin edge: west for R0 and MX, east for MY and R180
  set pins_east [expr {$orient in {MY R180}}]
  set edge [expr {$pins_east ? [um [$box xMax]] : [um [$box xMin]]}]
  set partner ""
  foreach other $srams {
    if {$other eq $sram} continue
    set other_box [$other getBBox]
    if {![near [um [$other_box yMin]] [um [$box yMin]]]} continue
    set other_edge [expr {$pins_east ? [um [$other_box xMin]] : [um [$other_box xMax]]}]
    set gap [expr {$pins_east ? $other_edge - $edge : $edge - $other_edge}]
    if {$gap > 8.0 && $gap < 12.0 && [$other getOrient] ne $orient} { set partner [$other getName] }
  }
  if {$partner eq ""} { fail "$name has no SRAM facing it across a pin channel of 8 to 12 um" }
}

# halos around the SRAMs hold no cell
set margin [ord::microns_to_dbu [expr {$halo - 0.01}]]
foreach sram $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      fail "[$inst getName] lies in the halo of [$sram getName]"
    }
  }
}

# signal pins on the hub-facing edge, in the middle band, on M3 or M4
set band_low $sram_height
set band_high [expr {$height - $sram_height}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      set edge_x [expr {$::env(HUB_EDGE) eq "west" ? 0.0 : $width}]
      if {abs($x - $edge_x) > 0.5} { fail "pin [$bterm getName] is not on the $::env(HUB_EDGE) edge (x $x)" }
      if {$y < $band_low || $y > $band_high} { fail "pin [$bterm getName] is outside the middle band (y $y)" }
      if {$layer ni {M3 M4}} { fail "pin [$bterm getName] is on $layer" }
    }
  }
}

# the clock pin near the middle of that edge
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach shape [$bpin getBoxes] {
    set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    if {abs($y - $height / 2) > 5.0} { fail "pin clk is [format %.1f [expr {abs($y - $height / 2)}]] um from the middle of its edge" }
  }
}

# routing layers: none above the level's top layer, in the settings or in the layout
set top [[[ord::get_db_tech] findLayer $::env(TOP_LAYER)] getRoutingLevel]
if {$top > 5} { fail "the flow routes up to $::env(TOP_LAYER), above M5" }
set def [open $::env(CHECK_DEF)]
set section ""
set above 0
while {[gets $def line] >= 0} {
  if {[regexp {^(PINS|SPECIALNETS|NETS) } $line -> section]} continue
  if {[regexp {^END (PINS|SPECIALNETS|NETS)} $line]} { set section ""; continue }
  if {$section ne "" && [regexp {\m(M6|M7|M8|M9|Pad)\M} $line -> layer]} { incr above }
}
close $def
if {$above} { fail "$above pin or wire statements above M5 in the layout" }

# scan: every flop but the reset synchronizers is a scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF|^DHL|^DLL} $master] && ![string match DFFASR* $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
}
puts "$stage: [llength $scan_flops] scan flops"

# scan: every scan enable comes from the scan_en port, through buffers or pairs of inverters
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $scan_flops {
  set net [[$flop findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      set net "NULL"
      break
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} { fail "[$flop getName]: SE is not driven from scan_en" }
}

# scan: after placement every scan flop lies on exactly one chain from scan_in[k] to scan_out[k];
# buffers and inverters that repair put on a chain are passed through
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
if {$stage ne "floorplan"} {
  set seen [dict create]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inversions 0
    while 1 {
      if {$net eq "NULL"} { fail "chain $chain is open"; break }
      set in_term [$block findBTerm "scan_in\[$chain\]"]
      if {[$in_term getNet] eq $net} break
      set driver [driver_of $net]
      if {$driver eq ""} { fail "chain $chain: net [$net getName] has no driver"; break }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[dict exists $seen [$inst getName]]} { fail "chain $chain: [$inst getName] is on a chain twice"; break }
        dict set seen [$inst getName] $chain
        incr length
        incr inversions
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        if {[string match INV* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
      } else {
        fail "chain $chain: [$inst getName] ($master) lies on the chain"
        break
      }
    }
    puts "$stage: chain $chain has $length flops, scan_out is scan_in inverted $inversions times"
  }
  foreach flop $scan_flops {
    if {![dict exists $seen [$flop getName]]} { fail "[$flop getName] is on no chain" }
  }
}

if {$failures} {
  puts "$stage: $failures failures"
  exit 1
}
puts "$stage: floorplan and scan targets met"
