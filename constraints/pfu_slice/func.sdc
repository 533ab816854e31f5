# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional mode holds scan shift and the gates' test enable off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# The fault and replay links take the specification's 550 ps outside the top
# and 50 ps more for the top's port buffer and its short drop to the slice.
# The page and command links give half the cycle to the top's channel station
# and half to the slice, as do the test ports beside them. The reset gets
# 600 ps for the top's distribution from its synchronizer.
#
# The channel station's flops launch the page and command inputs at the
# registers' mean, and their clock-to-output alone is 22 ps or more at FF, so
# those inputs count 10 ps of it as their minimum delay. The test ports and
# the links from the unit's own ports keep none.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set unit_inputs [get_ports {fault_valid fault_record* replay_ready}]
set unit_outputs [get_ports {fault_ready replay_valid replay_record*}]
set_input_delay {*}$outside -max 600 $unit_inputs
set_input_delay {*}$outside -min 0 $unit_inputs
set_output_delay {*}$outside -max 600 $unit_outputs
set_output_delay {*}$outside -min 0 $unit_outputs

set channel_inputs [get_ports {page_ready cmd_valid cmd_cancel cmd_by_asid cmd_key*}]
set channel_outputs [get_ports {page_valid page_record* page_marker cmd_done scan_out*}]
set_input_delay {*}$outside -max 500 $channel_inputs
set_input_delay {*}$outside -min 10 $channel_inputs
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
