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
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The AXI port takes the specification's 350 ps outside the top and 100 ps
# more for the top's route across the strip to the notch edge, with its port
# buffers. The channel and register ports give half the cycle to the top's
# station or register and half to the log. The reset gets 600 ps for the
# top's distribution from its synchronizer.
#
# The top's arbiter station, sequencer and register flops launch the channel
# and register inputs at the registers' mean, and their clock-to-output alone
# is 22 ps or more at FF, so those inputs count 10 ps of it as their minimum
# delay. The test ports and the AXI port keep none.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_bready}]
set_input_delay {*}$outside -max 450 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 450 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set top_inputs [get_ports {msg_valid msg_record* msg_marker msg_slice* clr_valid clr_by_asid clr_key* fb_enable fb_base* fb_size* fb_get* err_clear}]
set top_outputs [get_ports {msg_ready clr_done marker_seen* fb_put* err_active err_resp* evt_duplicate evt_cleared evt_entry scan_out*}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 10 $top_inputs
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
