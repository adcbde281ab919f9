# a stage after the clock tree: both corners, the database, constraints, layers and settings
source flow/top/corners.tcl
define_corners SS FF
read_corner SS -corner SS
read_corner FF -corner FF
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
source flow/common/timing.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set reports $::env(REPORTS)
set block [ord::get_db_block]
source $::env(LAYOUT_SETTINGS)
