# Cabourg-CRE implementation constraints

# Clock
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable left free
# scan_en has no case analysis here, so that placement and hold repair see the shift paths beside the
# function paths. Function mode holds it at 0, and shift mode leaves it free as here.

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derates
# Derate the SRAM macros by 10% because their Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Node stream
set_input_delay {*}$outside -max 340 [get_ports {node_valid node_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {node_valid node_data[*]}]
set_output_delay {*}$outside -max 340 [get_ports node_ready]
set_output_delay {*}$outside -min 0 [get_ports node_ready]

# Luma modes
set_input_delay {*}$outside -max 420 [get_ports {luma_valid luma_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {luma_valid luma_data[*]}]
set_output_delay {*}$outside -max 420 [get_ports luma_ready]
set_output_delay {*}$outside -min 0 [get_ports luma_ready]

# Depth return
set_input_delay {*}$outside -max 380 [get_ports {depth_valid depth_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {depth_valid depth_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports depth_ready]
set_output_delay {*}$outside -min 0 [get_ports depth_ready]

# Results
set_output_delay {*}$outside -max 340 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid result_data[*]}]

# Reset and scan
set_input_delay {*}$outside -max 340 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 340 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
