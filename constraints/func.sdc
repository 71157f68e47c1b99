# CLOCK
# One layout serves both grades of the block. It is built at the 1,200 MHz grade's 833 ps;
# sign-off of the 1,000 MHz grade reads this file with CLOCK_PERIOD_PS set to 1000.
set clock_period [expr {[info exists ::env(CLOCK_PERIOD_PS)] ? $::env(CLOCK_PERIOD_PS) : 833}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Scan shift is off in functional operation, so the scan multiplexers and clock gate
# test enables are timed in their functional state.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n smp_* cfg_in_valid cfg_in_first cfg_in_data* cfg_out_ready res_in_valid res_in_data* res_out_ready strap_id* scan_en scan_in*}]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Configuration and result chains, abutted neighbors
set chain_inputs [get_ports {cfg_in_valid cfg_in_first cfg_in_data* res_in_valid res_in_data* cfg_out_ready res_out_ready}]
set chain_outputs [get_ports {cfg_out_valid cfg_out_first cfg_out_data* res_out_valid res_out_data* cfg_in_ready res_in_ready}]
set_input_delay {*}$outside -max 350 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 350 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Sample bus and reset
set far_inputs [get_ports {smp_* rst_n}]
set_input_delay {*}$outside -max 500 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Instance straps
# strap_id is tied at the array level and changes only while the block is held in reset. It takes the clock only so
# that its paths count as constrained. The bound below replaces the setup check and keeps its
# wires short, and hold is not checked because the value never changes under a running clock.
set_input_delay {*}$outside 0 [get_ports strap_id*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports strap_id*]
# Hold is not checked on the straps, for the reason above.
set_false_path -hold -from [get_ports strap_id*]
