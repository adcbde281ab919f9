# The router's delay calculation reads the far end of a long resistive net below OpenROAD's timer,
# which sign-off uses: load_slew74349/A, 239 um of wire behind a BUFx3 over a span of 111 um, read
# 285 ps in the router and 399 ps in OpenROAD on the same parasitics. This lists the nets whose
# loads OpenROAD's timer reads over a target at SS, on the kit's extraction of the layout.
source flow/common/setup.tcl
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics as a file, read back for the timer. The technology LEF gives the cuts no resistance,
# so the extraction takes the platform's resistance of each via layer.
set file [open $platform/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(SLEW_LIST)].spef
write_spef $spef
read_spef $spef

# 10 ps below the libraries' limit
set target 310
set_max_transition $target [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {![dict exists $nets $net] || [dict get $nets $net] < $slew} { dict set nets $net $slew }
}
set file [open $::env(SLEW_LIST) w]
dict for {net slew} $nets {
  puts $file [format "%s %.1f" $net $slew]
}
close $file
puts "slew check: [dict size $nets] nets with a load over $target ps"
