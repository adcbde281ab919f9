# times in ps, loads in fF

# clocks
# both clocks come from the tester's shift clock, so the chains' steps from clk flops through the
# lockup latch into apb_pclk flops are timed as synchronous
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# scan enable, timed as data, because the chains switch between shift and capture within one
# shift period
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# scan ports
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# functional clk ports
set clk_inputs [get_ports -filter "direction == input" {core* walk_* fill_* inv_* rst_n}]
set clk_outputs [get_ports -filter "direction == output" {core* walk_* fill_* inv_*}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# rst_n is asserted and released asynchronously and only reaches the reset synchronizer, so it
# keeps a bound of one period to the synchronizer flops and has no removal check
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb ports
set apb_inputs [get_ports -filter "direction == input" {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_presetn}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# apb_presetn is asserted and released asynchronously through its own synchronizer, so it keeps
# a bound of one period and has no removal check
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
