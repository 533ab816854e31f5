source flow/pfu_log/setup.tcl
source flow/lib/tree.tcl

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_min_sinks 16               ;# smaller gated nets get no tree
set clock_hold_margin 10                  ;# ps, at both corners

build_clock_stage

estimate_parasitics -placement
report_clock_latency_summary clock
report_stage clock
report_paths clock
save_stage clock
