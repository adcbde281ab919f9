# Scan enable distribution. The chains switch between shift and capture within one shift period,
# so scan_en is timed in shift mode, and each bank's budget leaves the top 1000 ps from its port.
# A buffer tree built for the hub's 16,000 scan flops reached the east banks 2.1 ns after the port,
# so the banks get a trunk of their own: one buffer in each channel, west to east from the port,
# which drives the next channel and the bank whose pin lies on that channel. The hub's scan flops
# hang on a second buffer at the port and get their tree from repair.
set db [ord::get_db]
set enable_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set port_box [$enable_port getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

proc enable_buffer {name x y in} {
  global block enable_cell
  set inst [odb::dbInst_create $block $enable_cell $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  return $out
}

# every load of the port moves behind the hub's buffer
set loads [lmap iterm [$enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
set root_net [enable_buffer scan_en_root 1.0 $port_y $enable_net]
set hub_net [enable_buffer scan_en_hub 2.0 $port_y $root_net]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $hub_net
}

# trunk to the banks' pins, bank k's pin on channel k
set trunk_nets [list [$root_net getName]]
set in $root_net
for {set k 0} {$k < 8} {incr k} {
  set pin [[$block findInst [lindex $bank_boxes $k 2]] findITerm scan_en]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [lindex $channels $k] x0 x1
  set in [enable_buffer scan_en_trunk_$k [expr {($x0 + $x1) / 2}] [ord::dbu_to_microns $pin_y] $in]
  $pin disconnect
  $pin connect $in
  lappend trunk_nets [$in getName]
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells {scan_en_root scan_en_hub scan_en_trunk_*}]
puts "scan enable: trunk of [llength $trunk_nets] nets, [llength $loads] loads behind the hub's buffer"
