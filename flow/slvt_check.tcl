# arguments: the limit in percent, then a name, DEF and number of copies for each level. Taps,
# fillers, decaps and the macros in SLVT_MACROS have no threshold flavour and are left out.

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

set limit [lindex $argv 0]
set macros $::env(SLVT_MACROS)
set total [dict create L 0 SL 0 R 0]
set failures 0

puts [format "%-10s %7s %9s %9s %9s %7s  %s" level copies cells LVT SLVT "SLVT %" DEF]
foreach {name def copies} [lrange $argv 1 end] {
  if {![file readable $def]} { fail "$name: cannot read $def" }
  set channel [open $def]
  set section 0
  set declared -1
  set seen 0
  set counts [dict create L 0 SL 0 R 0]
  while {[gets $channel line] >= 0} {
    if {!$section} {
      if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} { set section 1 }
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {![regexp {^\s*- } $line]} continue
    incr seen
    if {![regexp {^\s*- \S+ (\S+)} $line -> master]} { fail "$name: cannot read '$line'" }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || $master in $macros} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} { fail "$name: no threshold flavour in $master" }
    dict incr counts $flavour
  }
  close $channel
  if {$declared < 0} { fail "$name: no COMPONENTS in $def" }
  if {$seen != $declared} { fail "$name: $seen components read, $declared declared" }

  set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  if {$cells == 0} { fail "$name: no cells in $def" }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "%-10s %7d %9d %9d %9d %7.1f  %s" $name $copies $cells [dict get $counts L] [dict get $counts SL] $share $def]
  if {[dict get $counts R]} { puts "$name: [dict get $counts R] RVT cells" }
  if {$share > $limit} {
    puts [format "FAIL %s: SLVT is %.1f %% of its cells, over %s %%" $name $share $limit]
    incr failures
  }
  foreach flavour {L SL R} {
    dict set total $flavour [expr {[dict get $total $flavour] + $copies * [dict get $counts $flavour]}]
  }
}

set cells [expr {[dict get $total L] + [dict get $total SL] + [dict get $total R]}]
set share [expr {100.0 * [dict get $total SL] / $cells}]
puts [format "%-10s %7s %9d %9d %9d %7.1f" total "" $cells [dict get $total L] [dict get $total SL] $share]
if {$share > $limit} {
  puts [format "FAIL total: SLVT is %.1f %% of the cells, over %s %%" $share $limit]
  incr failures
}
if {$failures} { exit 1 }
puts "slvt-check: pass, limit $limit %"
