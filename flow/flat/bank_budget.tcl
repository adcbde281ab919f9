source flow/flat/cells.tcl

# the routed bank alone, with its extracted wires and one budget version
read_verilog $::env(BANK_NETLIST)
link_design $::env(BANK_DESIGN)
read_spef $::env(BANK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# slack overall and on the port paths
set inputs [get_ports -filter "direction == input" {req_* cfg_* rst_n scan_*}]
set outputs [get_ports -filter "direction == output" *]
set summary [open $reports/summary.rpt w]
set line [format "%s %s: setup wns %.1f ps, hold wns %.1f ps" [file tail $::env(SDC)] $corner \
  [worst_slack -max] [worst_slack -min]]
foreach {kind ports} [list inputs $inputs outputs $outputs] {
  foreach delay {max min} {
    set slacks [lmap port $ports { get_property $port slack_$delay }]
    append line [format ", %s %s %.1f ps" $kind $delay [tcl::mathfunc::min {*}[lsearch -all -inline -regexp $slacks {[0-9]}]]]
    set args [expr {$kind eq "inputs" ? [list -from $ports] : [list -to $ports]}]
    report_checks -path_delay $delay {*}$args -group_path_count 3 -digits 1 > $reports/${kind}_$delay.rpt
  }
}
puts $summary $line
close $summary
