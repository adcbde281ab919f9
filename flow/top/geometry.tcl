# strip geometry from the placed banks: bank boxes west to east, the eight channels and the hub
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_low [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_high [ord::dbu_to_microns [[$block getCoreArea] yMax]]

set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stlb_bank"} continue
  set box [$inst getBBox]
  lappend bank_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$inst getName]]
}
set bank_boxes [lsort -real -index 0 $bank_boxes]

# channels W4/W3, W3/W2, W2/W1, W1/hub, hub/E1, E1/E2, E2/E3, E3/E4, one above each core
set channel_width [expr {[lindex $bank_boxes 1 0] - [lindex $bank_boxes 0 1]}]
set channels {}
for {set k 0} {$k < 3} {incr k} {
  lappend channels [list [lindex $bank_boxes $k 1] [lindex $bank_boxes [expr {$k + 1}] 0]]
}
set west_inner [lindex $bank_boxes 3 1]
set east_inner [lindex $bank_boxes 4 0]
lappend channels [list $west_inner [expr {$west_inner + $channel_width}]]
lappend channels [list [expr {$east_inner - $channel_width}] $east_inner]
for {set k 4} {$k < 7} {incr k} {
  lappend channels [list [lindex $bank_boxes $k 1] [lindex $bank_boxes [expr {$k + 1}] 0]]
}
set hub [list [expr {$west_inner + $channel_width}] [expr {$east_inner - $channel_width}]]
set west_end [list 0.0 [lindex $bank_boxes 0 0]]
