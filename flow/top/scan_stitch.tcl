# chains by location: chain k takes one band of hub flops by height and one bank chain. It runs
# east along the lower half of its band, through chain k % 2 of bank k / 2 where it passes that
# bank, and back west along the upper half, so that it starts and ends at the west edge. The
# apb_pclk flops lead chain 0 and hand over to its clk flops through a lockup latch.
source flow/top/geometry.tcl
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set column [ord::microns_to_dbu 6.0]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops ordered along x in columns, walked up and down in turn
proc scan_walk {flops column eastward} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set index [expr {$x / $column}]
    set order [expr {$eastward ? $index : -$index}]
    set height [expr {($index % 2) ? -$y : $y}]
    lappend keyed [list $order $height [$flop getName] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# the last flop that is not a synchronizer's first stage moved to the end
proc scan_last_not_capture {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {_sync\.capture} [[lindex $flops $index] getName]]} break
  }
  if {$index < 0} { return $flops }
  concat [lreplace $flops $index $index] [list [lindex $flops $index]]
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# a tie cell left with no reader goes with its net
proc scan_join {block iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set readers [llength [$old getBTerms]]
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} { incr readers }
    }
    if {$readers == 0} {
      foreach other [$old getITerms] { odb::dbInst_destroy [$other getInst] }
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# scan flops by clock domain, as the timer sees them; the timer and the database escape
# brackets differently, so names are compared without escapes
set apb_names {}
foreach cell [all_registers -clock apb_pclk -cells] {
  dict set apb_names [string map {\\ ""} [get_full_name $cell]] 1
}
set apb_flops {}
set clk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $apb_names [string map {\\ ""} [$inst getName]]]} { lappend apb_flops $inst } else { lappend clk_flops $inst }
}

# banks west to east
set banks [lmap box $bank_boxes { $block findInst [lindex $box 2] }]

# bands of equal count by height
set by_height [lmap item [lsort -integer -index 0 [lmap flop $clk_flops { list [lindex [scan_center $flop] 1] $flop }]] { lindex $item 1 }]
set per_chain [expr {([llength $by_height] + $chains - 1) / $chains}]

set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# chain position instance"
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set bank [lindex $banks [expr {$chain / 2}]]
  set bank_x [lindex [scan_center $bank] 0]
  set east {}
  set beyond {}
  foreach flop [scan_walk [lrange $band 0 [expr {$half - 1}]] $column 1] {
    if {[lindex [scan_center $flop] 0] < $bank_x} { lappend east $flop } else { lappend beyond $flop }
  }
  set west [scan_walk [lrange $band $half end] $column 0]

  # no chain ends on the first stage of a synchronizer, and none feeds the lockup latch
  set west [scan_last_not_capture $west]
  set order {}
  if {$chain == 0} {
    set order [scan_last_not_capture [scan_walk $apb_flops $column 1]]
    lappend order lockup
  }
  set order [concat $order $east [list bank] $beyond $west]

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  set position 0
  foreach item $order {
    if {$item eq "bank"} {
      set part [expr {$chain % 2}]
      scan_join $block [$bank findITerm "scan_in\[$part\]"] $previous
      set previous [scan_net $block [$bank findITerm "scan_out\[$part\]"] "scan_chain_${chain}_bank"]
      puts $record "$chain $position [$bank getName]/scan_in\[$part\]"
    } elseif {$item eq "lockup"} {
      # transparent while apb_pclk is low, so the first clk flop takes the bit half a cycle later
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
      set last [lindex $order [expr {$position - 1}]]
      lassign [scan_center $last] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$block findBTerm apb_pclk] getNet]
      set previous [scan_net $block [$latch findITerm Q] "scan_chain_${chain}_lockup"]
      puts $record "$chain $position [$latch getName]"
    } else {
      scan_join $block [$item findITerm SI] $previous
      set previous [scan_net $block [$item findITerm QN] "scan_chain_${chain}_$position"]
      puts $record "$chain $position [$item getName]"
    }
    incr position
  }

  # the last QN drives scan_out; the old driver of the port goes if nothing else reads it
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    if {[llength [$old getBTerms]] == 0} {
      set readers 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr readers }
      }
      if {$readers == 0} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
      }
    }
  }
  $out_term connect $previous
  puts $record "$chain out scan_out\[$chain\]"
  puts "scan stitch: chain $chain has $position elements, bank [$bank getName] chain [expr {$chain % 2}]"
}
close $record
puts "scan stitch: [llength $clk_flops] clk flops, [llength $apb_flops] apb_pclk flops in $chains chains"
