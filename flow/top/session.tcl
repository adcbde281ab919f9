# a stage after the clock tree: both corners, the database, constraints, layers and settings
source flow/top/corners.tcl
define_corners SS FF
read_corner SS -corner SS
read_corner FF -corner FF
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl

# Sign-off's delay calculation reads the slew at the far end of a long net up to 1.7 times the
# flow's (382 ps against 222 ps behind a BUFx2 driving 100 um), so the top's routed stages hold
# every pin to 180 ps, the libraries' 320 ps less that factor.
set_max_transition 180 [current_design]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set reports $::env(REPORTS)
set block [ord::get_db_block]
source $::env(LAYOUT_SETTINGS)
