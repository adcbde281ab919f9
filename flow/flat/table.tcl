# usage: tclsh table.tcl FLAT_DIR OUT
# Bank port figures of the functional mode: the largest at SS and the smallest at FF, for each
# port group and instance, with the worst pin of each group.
lassign $argv flat out
set labels {g_bank[0].u_bank W4 g_bank[1].u_bank W3 g_bank[2].u_bank W2 g_bank[3].u_bank W1
  g_bank[4].u_bank E1 g_bank[5].u_bank E2 g_bank[6].u_bank E3 g_bank[7].u_bank E4}
set groups {req_* cfg_* rst_n scan_in rsp_* err_* scan_out}

set largest {}
set smallest {}
set delays {}
foreach {corner column} {SS 0 FF 1} {
  set file [open $flat/func_$corner/pins.txt]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      pin {
        lassign $line kind mode corner bank group direction name high low
        if {$high eq "-"} continue
        set key [list $group $bank]
        if {$corner eq "SS" && (![dict exists $largest $key] || $high > [lindex [dict get $largest $key] 0])} {
          dict set largest $key [list $high $name]
        }
        if {$corner eq "FF" && (![dict exists $smallest $key] || $low < [lindex [dict get $smallest $key] 0])} {
          dict set smallest $key [list $low $name]
        }
      }
      port_delay {
        lassign $line kind mode corner bank name late early
        dict set delays $bank $corner [expr {$corner eq "SS" ? $late : $early}]
      }
    }
  }
  close $file
}

proc rule {widths} {
  join [lmap width $widths { string repeat = $width }] " "
}
proc row {widths cells} {
  set text {}
  foreach width $widths cell $cells { lappend text [format "%-*s" $width $cell] }
  string trimright [join $text " "]
}

set result [open $out w]
set widths [concat 12 [lrepeat 8 6] 24]
foreach {title figures pick} [list "largest, SS" $largest max "smallest, FF" $smallest min] {
  puts $result "$title (ps)\n"
  puts $result [rule $widths]
  puts $result [row $widths [list Group {*}[dict values $labels] "Worst pin"]]
  puts $result [rule $widths]
  foreach group $groups {
    set cells [list "``$group``"]
    set worst {}
    foreach {bank label} $labels {
      set key [list $group $bank]
      if {![dict exists $figures $key]} {
        lappend cells -
        continue
      }
      lassign [dict get $figures $key] value name
      lappend cells [format %.0f $value]
      if {$worst eq "" || ($pick eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
        set worst [list $value "$label $name"]
      }
    }
    lappend cells [lindex $worst 1]
    puts $result [row $widths $cells]
  }
  puts $result "[rule $widths]\n"
}

puts $result "scan_en, delay from the top's port (ps): [join [lmap {bank label} $labels {
  format "%s %.0f / %.0f" $label [dict get $delays $bank FF] [dict get $delays $bank SS]
}] {, }]"
close $result
