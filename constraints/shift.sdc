# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n smp_* cfg_in_valid cfg_in_first cfg_in_data* cfg_out_ready res_in_valid res_in_data* res_out_ready strap_id* scan_en scan_in*}]
set_load 4 [all_outputs]

# PORT BUDGETS
# scan_en is left free, so both the shift and the slow capture cycle are timed here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {rst_n smp_* cfg_in_valid cfg_in_first cfg_in_data* cfg_out_ready res_in_valid res_in_data* res_out_ready scan_en scan_in*}]
set_input_delay {*}$outside -max 3000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Instance straps
# strap_id is tied at the array level and changes only while the block is held in reset. It takes
# the clock only so that its paths count as constrained. The bound below replaces the setup check
# and keeps its wires short, and hold is not checked because the value never changes while the
# block runs.
set_input_delay {*}$outside 0 [get_ports strap_id*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports strap_id*]
# Hold is not checked on the straps, for the reason above.
set_false_path -hold -from [get_ports strap_id*]
