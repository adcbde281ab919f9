source flow/top/geometry.tcl

# core port pins on the north edge over their channels
for {set core 0} {$core < 8} {incr core} {
  lassign [lindex $channels $core] x0 x1
  set_io_pin_constraint -pin_names [get_ports core${core}_*] -region top:$x0-$x1
}

# walk, fill and invalidate pins and rst_n over the hub and its two channels; clk at the hub's middle
set south_x0 [lindex $channels 3 0]
set south_x1 [lindex $channels 4 1]
set_io_pin_constraint -pin_names [get_ports {walk_* fill_* inv_* rst_n}] -region bottom:$south_x0-$south_x1
set clock_x [expr {round(([lindex $hub 0] + [lindex $hub 1]) / 2 / 0.064) * 0.064 + 0.016}]
place_pin -pin_name clk -layer M7 -location "$clock_x 0" -force_to_die_boundary

# apb and scan pins on the west edge
set_io_pin_constraint -pin_names [get_ports {apb_* scan_*}] -region left:*

# four tracks between pins, so that the vias down from neighbouring M7 pins keep the M6 end-of-line spacing
place_pins -hor_layers M4 -ver_layers {M3 M5 M7} -min_distance 4 -min_distance_in_tracks
