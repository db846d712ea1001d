# Cabourg-CRE scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable left free
# No case analysis on scan_en: a constant 1 reaches the test enable of every ICG, and OpenSTA then passes
# no clock edge through the gate, which leaves the registers behind it unclocked. Free, scan_en is timed
# into the SE pins of the flops and the gates, and the D paths are timed at the shift period as well.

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

# Every port
set_input_delay {*}$outside -max 4000 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -min 0 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
