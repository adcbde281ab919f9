# usage: tclsh compare_table.tcl LIMIT REPORT FIGURES...
# Pairs the figures of the routed levels and of their Liberty models and gives the largest
# difference. Fails on a difference over LIMIT ps, on a figure that only one side has, and on no
# figures at all.
set argv [lassign $argv limit report]

set figures {}
foreach path $argv {
  set side [expr {[string match *_layout.txt $path] ? "layout" : "model"}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} { error "$path: unreadable line: $line" }
    lassign $line design corner port kind value
    dict set figures [list $design $corner $port $kind] $side $value
  }
  close $file
}
if {![dict size $figures]} { error "no figures in [join $argv {, }]" }

set rows {}
set missing {}
set largest {}
dict for {key sides} $figures {
  set layout [expr {[dict exists $sides layout] ? [dict get $sides layout] : "none"}]
  set model [expr {[dict exists $sides model] ? [dict get $sides model] : "none"}]
  if {$layout eq "-" && $model eq "-"} {
    lappend rows [list {*}$key - - -]
    continue
  }
  if {![string is double -strict $layout] || ![string is double -strict $model]} {
    lappend missing "[join $key { }]: layout $layout, model $model"
    lappend rows [list {*}$key $layout $model -]
    continue
  }
  set difference [expr {$model - $layout}]
  lappend rows [list {*}$key $layout $model [format %.1f $difference]]
  lassign [lindex $key 0] design
  if {![dict exists $largest $design] || abs($difference) > abs([lindex [dict get $largest $design] 0])} {
    dict set largest $design [list $difference $key]
  }
}

set widths {9 6 20 22 8 8 10}
proc row {widths cells} {
  set text {}
  foreach width $widths cell $cells { lappend text [format "%-*s" $width $cell] }
  string trimright [join $text " "]
}
set rule [join [lmap width $widths { string repeat = $width }] " "]

set out [open $report w]
puts $out "Liberty against the routed level at the same corner (ps; difference is model less layout)\n"
puts $out $rule
puts $out [row $widths {Level Corner Port Figure Layout Model Difference}]
puts $out $rule
foreach item $rows {
  puts $out [row $widths $item]
}
puts $out "$rule\n"
dict for {design item} $largest {
  lassign $item difference key
  puts $out [format "%s: largest difference %.1f ps (%s)" $design $difference [join [lrange $key 1 end] " "]]
}
set failed [llength $missing]
foreach line $missing {
  puts $out "FAIL on one side only: $line"
}
dict for {design item} $largest {
  if {abs([lindex $item 0]) > $limit} {
    puts $out "FAIL $design: over the limit of $limit ps"
    set failed 1
  }
}
close $out

if {$failed} { exit 1 }
