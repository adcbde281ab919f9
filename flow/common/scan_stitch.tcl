# chains by location: flops are cut into SCAN_CHAINS bands by height, and each band is walked
# east along its lower half and back west along its upper half, so every chain starts and ends
# at the west edge; columns are walked up and down in turn
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set column [ord::microns_to_dbu 6.0]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops; falling-edge ones go last in their chain
set rising {}
set falling {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend rising $inst }
  if {[string match SDFL* $master]} { lappend falling $inst }
}
set total [expr {[llength $rising] + [llength $falling]}]

# bands of equal count by height
set by_height [lmap item [lsort -integer -index 0 [lmap flop $rising { list [lindex [scan_center $flop] 1] $flop }]] { lindex $item 1 }]
set per_chain [expr {([llength $by_height] + $chains - 1) / $chains}]

set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# chain position instance inverted"
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat [scan_walk [lrange $band 0 [expr {$half - 1}]] $column 1] \
                    [scan_walk [lrange $band $half end] $column 0]]
  set order [concat $order [lrange $falling [expr {$chain * [llength $falling] / $chains}] [expr {($chain + 1) * [llength $falling] / $chains - 1}]]]

  # scan_in, then QN of each flop into SI of the next
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous
  }
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    puts $record "$chain $position [$flop getName] [expr {$position % 2}]"
    set previous [scan_net $block [$flop findITerm QN] "scan_chain_${chain}_$position"]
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
  puts $record "$chain out scan_out\[$chain\] [expr {$position % 2}]"
  puts "scan stitch: chain $chain has $position flops"
}
close $record
puts "scan stitch: $total flops in $chains chains"
