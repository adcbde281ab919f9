# laypnr's own settings for the layout stages, kept in the database once given
#
# No cures of nets that switching neighbours throw. Sign-off times no crosstalk, and at the top's
# first global route these cures put 19,528 buffers on 17,105 nets into and over the banks, which
# crowded the channels and detoured the hub's long nets.
set_signoff_parts -noise_cures 0

# Routing layers of single nets, which OpenROAD gives only to all signal or all clock nets at
# once. The banks' clock trunk keeps to M6 and M7, so that its delay stays the one balanced at the
# clock tree stage.
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers {*}$nets
}

# Timing repair on extracted wires after detailed routing: laypnr repairs, routes and extracts again,
# and undoes the rounds that lose.
proc repair_on_routed_wires {rules hold_margin {setup_margin 0}} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules -for_timing] -repair_args {-skip_pin_swap}
}

# The same under the shift constraints, where only hold can miss: no repair of limits, which the
# functional mode owns.
proc repair_hold_on_routed_wires {rules hold_margin} {
  repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $rules -for_timing] -repair_args {-skip_pin_swap}
}
