# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Shift mode holds scan enable and test mode on, so every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have typical views only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Shift runs at 200 MHz. Every port gets half the period outside, which covers
# the top's scan route across the outline.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports -filter "direction == input" {fault_* replay_ready rst_n test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
# The channel station's flops launch these, as in func.
set station_inputs [get_ports -filter "direction == input" {page_ready cmd_*}]
set_input_delay {*}$outside -max 2500 $station_inputs
set_input_delay {*}$outside -min 10 $station_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
