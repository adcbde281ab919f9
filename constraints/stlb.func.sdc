# times in ps, loads in fF

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held low in functional operation, so the scan steps and the enable itself are timed
# in shift mode only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# core ports
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$clk_outside -max 360 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 360 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# walk, fill and invalidate ports
set south_inputs [get_ports -filter "direction == input" {walk_* fill_* inv_*}]
set south_outputs [get_ports -filter "direction == output" {walk_* fill_* inv_*}]
set_input_delay {*}$clk_outside -max 450 $south_inputs
set_input_delay {*}$clk_outside -min 0 $south_inputs
set_output_delay {*}$clk_outside -max 450 $south_outputs
set_output_delay {*}$clk_outside -min 0 $south_outputs

# scan ports
set_input_delay {*}$clk_outside -max 450 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# Chain 0 starts on an apb_pclk register, whose scan input is never captured while scan_en is low.
# It keeps a bound of one apb_pclk period, because the crossing bound below would count the port's
# whole clk insertion against one clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks apb_pclk]

# clk reset
# rst_n is asserted and released asynchronously and only reaches the reset synchronizers of the hub
# and the port stages, so it keeps a bound of one period to their flops and has no removal check.
# Its delay counts from the clock edge itself, because the bound ignores clock latency, and a
# reference pin would put the tree's whole insertion back into it.
set_input_delay -clock clk -max 450 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb ports
set apb_inputs [get_ports -filter "direction == input" {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# apb reset
# apb_presetn is asserted and released asynchronously through its own synchronizer, so it keeps
# a bound of one apb_pclk period and has no removal check, counted from the clock edge as for rst_n
set_input_delay -clock apb_pclk -max 2000 [get_ports apb_presetn]
set_input_delay -clock apb_pclk -min 0 [get_ports apb_presetn]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# clock crossings
# clk and apb_pclk are asynchronous. Every crossing ends on a two-flop synchronizer or on data held
# stable by a toggle handshake, so each direction keeps a bound of one clk period, which keeps the
# bits of a crossing within one cycle of each other, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# the same bound for the error log and the injection handshake from clk into the apb_pclk registers
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
