source flow/top/session.tcl

# The nets that OpenROAD's timer reads over the target (flow/top/slew_check.tcl). A buffer that
# drives one is replaced by a BUFx12f. One whose routed wire is over 1.5 times its span went the
# long way round a crowded stretch over a bank (240 um of wire for 104 to 111 um), and is routed
# again on M6 and M7 at the clock trunk's double width. Routed so, nets that had not gone round
# came out worse (net29222 from 304 to 636 ps), so the others keep their wires.
set long_nets {}
set file [open $::env(SLEW_LIST)]
while {[gets $file line] >= 0} {
  lassign $line name slew
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "long nets: no net $name" }
  lappend long_nets $net
  puts [format "long nets: %s, %.1f ps" $name $slew]
}
close $file

proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return 0 }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set resized {}
set rerouted {}
# with nothing listed the routed database stays as it is
if {[llength $long_nets]} {
  global_route -start_incremental
  foreach net $long_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx([0-9]+)} $master -> size] && $size < 12 && ![$inst isDoNotTouch]} {
        $inst swapMaster $strong
        lappend resized $inst
      }
    }
    set wire [$net getWire]
    set span [span $net]
    if {$wire ne "NULL" && $span > 40 && [ord::dbu_to_microns [$wire getLength]] > 1.5 * $span} { lappend rerouted $net }
  }
  detailed_placement
  set touched $rerouted
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [$iterm getNet] }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[llength $rerouted]} {
    route_nets_on_layers M6-M7 [lmap net $rerouted { $net getName }]
    foreach net $rerouted {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/long_nets_drc.rpt -verbose 1
}
puts "long nets: [llength $long_nets] nets, [llength $resized] drivers replaced, [llength $rerouted] routed on M6 and M7"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set stage long_nets
source flow/top/stage_reports.tcl

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
