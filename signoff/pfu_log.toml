include = "signoff/pfu_log.limits.toml"
design = "designs/pfu_log.json"

[files]
synth = "build/pfu_log/synth.v"
odb = "build/pfu_log/final.odb"
gds = "build/pfu_log/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfu_log/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_log/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

# The bench is the top's, so the memories and the sensor of the other levels
# need their models.
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "droop_thermal_sensor"
model = ["views/droop_thermal_sensor_model.v"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "each entry is 32 bytes and 32-byte aligned, so address bits 4 to 0 are zero"

# PORT BUDGETS
# The AXI port takes the top's 350 ps plus 100 ps for its route across the
# strip to the notch edge. The channel and register ports split the cycle
# with the top's stations and register block.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.01, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["axi_*", "rst_n", "test_mode", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.6]

# The top's flops launch the channel and register inputs, and their
# clock-to-output counts 10 ps as minimum delay.
[[timing.port]]
name = ["msg_*", "clr_*", "marker_seen*", "fb_*", "err_*", "evt_*"]
modes = ["func"]
input_ns = [0.01, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["test_mode", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis, and clock gates that synthesis infers open in test mode"

# HAND-OFF VIEWS
# The committed abstract and timing views equal the ones that make handoff
# writes from this build, generator line included.
[[rebuilt]]
committed = "handoff/pfu_log/*.lef"
built = "build/pfu_log/handoff/pfu_log/*.lef"

[[rebuilt]]
committed = "handoff/pfu_log/*.lib"
built = "build/pfu_log/handoff/pfu_log/*.lib"
