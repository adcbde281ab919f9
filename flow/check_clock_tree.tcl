# Clock insertion and skew through the hierarchy, on a routed layout with extracted wires.
# CHECK_LEVEL=block writes the late arrival range of a hardened block's registers and SRAMs at each
# corner to CHECK_FIGURES, the mean of its registers midway between early and late, against which
# the top balances its banks, and the mean of their late arrivals, from which its input budgets
# count. CHECK_LEVEL=top adds those ranges to the arrival at each
# block's clk pin, takes the top's own registers beside them, and fails where insertion or skew is
# over its limit. Arrivals are late ones, with the constraints' derates.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
set level $::env(CHECK_LEVEL)
set corners {SS FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro_lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list %CORNER% $corner] $macro_lib]
  }
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# early and late arrival of the rising edge of clock at a clock pin, or nothing
proc arrival_window {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} { return [list $early $late] }
  return ""
}

proc late_arrival {pin corner clock} {
  lindex [arrival_window $pin $corner $clock] 1
}

# clock pins of each clock by kind: registers (clock gates apart), macros and hardened blocks
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ ""} [$inst getName]] 1 }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  set kind [expr {[dict exists $macros [get_full_name $cell]] ? "macro" : "register"}]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [list [get_name $clock] $kind] [list $pin [get_full_name $cell] $master]
  }
}

if {$level eq "block"} {
  set figures [open $::env(CHECK_FIGURES) w]
  foreach corner $corners {
    dict for {key pins} $sinks {
      lassign $key clock kind
      set times [lsort -real [lmap item $pins { late_arrival [lindex $item 0] $corner $clock }]]
      puts $figures [format "%s %s %s %d %.2f %.2f" $corner $clock $kind [llength $times] [lindex $times 0] [lindex $times end]]
      if {$kind ne "register"} continue
      set middles [lmap item $pins { tcl::mathop::/ [tcl::mathop::+ {*}[arrival_window [lindex $item 0] $corner $clock]] 2.0 }]
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      puts $figures [format "%s %s mean %d %.2f %.2f" $corner $clock [llength $middles] $mean $mean]
      set late_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $figures [format "%s %s late_mean %d %.2f %.2f" $corner $clock [llength $times] $late_mean $late_mean]
    }
  }
  close $figures
  exit 0
}

# the block's own ranges, by corner and kind, for its clk pin
set inside {}
set file [open $::env(CHECK_FIGURES)]
while {[gets $file line] >= 0} {
  lassign $line corner clock kind count first last
  dict set inside $corner $kind [list $first $last]
}
close $file

set limit_insertion $::env(CLOCK_INSERTION_LIMIT)
set limit_skew $::env(CLOCK_SKEW_LIMIT)
set failed 0
set report [open $::env(CHECK_REPORT) w]
foreach corner $corners {
  foreach clock [lsort -unique [lmap key [dict keys $sinks] { lindex $key 0 }]] {
    set first {}
    set last {}
    set lines {}
    if {[dict exists $sinks [list $clock register]]} {
      set times [lsort -real [lmap item [dict get $sinks [list $clock register]] { late_arrival [lindex $item 0] $corner $clock }]]
      lappend first [lindex $times 0]
      lappend last [lindex $times end]
      lappend lines [format "  top registers: %d, %.1f to %.1f ps" [llength $times] [lindex $times 0] [lindex $times end]]
    }
    if {[dict exists $sinks [list $clock macro]]} {
      foreach item [dict get $sinks [list $clock macro]] {
        lassign $item pin name master
        set at [late_arrival $pin $corner $clock]
        if {$master ne $::env(CHECK_BLOCK)} {
          lappend first $at
          lappend last $at
          lappend lines [format "  %s: %.1f ps" $name $at]
          continue
        }
        set text [format "  %s: pin %.1f ps" $name $at]
        foreach kind {register macro} {
          if {![dict exists $inside $corner $kind]} continue
          lassign [dict get $inside $corner $kind] low high
          lappend first [expr {$at + $low}]
          lappend last [expr {$at + $high}]
          append text [format ", %ss %.1f to %.1f ps" $kind [expr {$at + $low}] [expr {$at + $high}]]
        }
        lappend lines $text
      }
    }
    set insertion [tcl::mathfunc::max {*}$last]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$first]}]
    set verdict PASS
    if {$insertion > $limit_insertion || $skew > $limit_skew} {
      set verdict FAIL
      set failed 1
    }
    puts $report [format "%s %s %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $verdict $corner $clock \
      $insertion $limit_insertion $skew $limit_skew]
    puts $report [join $lines "\n"]
  }
}
close $report

set file [open $::env(CHECK_REPORT)]
puts [read -nonewline $file]
close $file
exit $failed
