# usage: tclsh table.tcl FLAT_DIR OUT
# Bank port figures of each mode: the largest at SS and the smallest at FF, for each port group and
# instance, beside the bank's budgets (Budgets, First version and Second version), with the worst
# pin of each group and every figure outside the second version.
lassign $argv flat out
set labels {g_bank[0].u_bank W4 g_bank[1].u_bank W3 g_bank[2].u_bank W2 g_bank[3].u_bank W1
  g_bank[4].u_bank E1 g_bank[5].u_bank E2 g_bank[6].u_bank E3 g_bank[7].u_bank E4}
set groups {req_* cfg_* rst_n scan_en scan_in rsp_* err_* scan_out}

# Budgets in ps, min and max, by mode, version and group. The first version held scan_en by case
# analysis in shift mode. At the top, scan_en is low in func, so no top path reaches the scan ports
# in that mode and their budgets bind in shift alone.
set budgets {
  func {
    v1 {req_* {0 450} cfg_* {0 450} rst_n {0 450} scan_en {shift shift} scan_in {shift shift}
        rsp_* {0 410} err_* {0 410} scan_out {shift shift}}
    v2 {req_* {-10 570} cfg_* {-10 570} rst_n {-10 570} scan_en {shift shift} scan_in {shift shift}
        rsp_* {20 650} err_* {20 650} scan_out {shift shift}}
  }
  shift {
    v1 {req_* {0 4000} cfg_* {0 4000} rst_n {0 4000} scan_en {- -} scan_in {0 4000} rsp_* {0 4000}
        err_* {0 4000} scan_out {0 4000}}
    v2 {req_* {0 4000} cfg_* {0 4000} rst_n {0 4000} scan_en {0 5000} scan_in {0 5000} rsp_* {0 4000}
        err_* {0 4000} scan_out {0 4000}}
  }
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
set misses {}
foreach mode {func shift} {
  set largest {}
  set smallest {}
  foreach corner {SS FF} {
    set path $flat/${mode}_$corner/pins.txt
    if {![file exists $path]} { error "no figures in $path" }
    set file [open $path]
    while {[gets $file line] >= 0} {
      if {[lindex $line 0] ne "pin"} continue
      lassign $line kind line_mode line_corner bank group direction name high low
      if {$high eq "-"} continue
      set key [list $group $bank]
      if {$corner eq "SS" && (![dict exists $largest $key] || $high > [lindex [dict get $largest $key] 0])} {
        dict set largest $key [list $high $name]
      }
      if {$corner eq "FF" && (![dict exists $smallest $key] || $low < [lindex [dict get $smallest $key] 0])} {
        dict set smallest $key [list $low $name]
      }
    }
    close $file
  }

  set widths [concat 12 11 11 [lrepeat 8 6] 26]
  foreach {title figures pick index} [list "largest, SS" $largest max 1 "smallest, FF" $smallest min 0] {
    puts $result "$mode, $title (ps)\n"
    puts $result [rule $widths]
    puts $result [row $widths [list Group "First" "Second" {*}[dict values $labels] "Worst pin"]]
    puts $result [rule $widths]
    foreach group $groups {
      set first [lindex [dict get $budgets $mode v1 $group] $index]
      set second [lindex [dict get $budgets $mode v2 $group] $index]
      set cells [list "``$group``" $first $second]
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
        if {![string is double $second]} continue
        if {($pick eq "max" && $value > $second) || ($pick eq "min" && $value < $second)} {
          lappend misses [format "%s %s %s %s: %.0f ps against %s ps" $mode $title $label $name $value $second]
        }
      }
      lappend cells [lindex $worst 1]
      puts $result [row $widths $cells]
    }
    puts $result "[rule $widths]\n"
  }
}

if {[llength $misses]} {
  puts $result "Outside the second version:\n"
  foreach miss $misses { puts $result "- $miss" }
} else {
  puts $result "Every figure lies within the second version."
}
close $result
