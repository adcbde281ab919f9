# times in ps, loads in fF
# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM model has a typical view only, so its own delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan enable and chain inputs. scan_en is timed as data, because the chains switch between shift
# and capture within one shift period. Some top chains start at a bank's scan_in. Both budgets
# leave the top 1000 ps from its own port at 4000 ps.
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]

# scan chain outputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# hub interface, which still switches while the chains shift
set hub_inputs [get_ports {req_* cfg_* rst_n}]
set_input_delay {*}$outside -max 4000 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs
set hub_outputs [get_ports {rsp_* err_*}]
set_output_delay {*}$outside -max 4000 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs
