# times in ps, loads in fF
# Port budgets: the second version, set from flat timing over both levels with extracted
# parasitics (Budgets, Second version). The first version is kept there as history.
# clock
create_clock -name clk -period 909 [get_ports clk]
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

# requests, enables and reset from the hub registers
set hub_inputs [get_ports {req_* cfg_* rst_n}]
set_input_delay {*}$outside -max 570 $hub_inputs
set_input_delay {*}$outside -min -10 $hub_inputs

# results and parity reports to the hub registers
set hub_outputs [get_ports {rsp_* err_*}]
set_output_delay {*}$outside -max 650 $hub_outputs
set_output_delay {*}$outside -min 20 $hub_outputs

# Scan. scan_en is left free in this mode, so that the bank's shift paths are timed and repaired
# for hold in its own flow. At the top, scan_en is held low in func, so these three lines bind no
# top path in that mode; the scan ports and the enable bind in shift mode (Budgets, Modes).
# scan_en has no flat figure in func and keeps its first budget here.
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 640 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 360 [get_ports scan_out*]
set_output_delay {*}$outside -min 40 [get_ports scan_out*]
