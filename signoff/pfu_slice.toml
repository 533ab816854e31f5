include = "signoff/pfu_slice.limits.toml"
design = "designs/pfu_slice.json"

[files]
synth = "build/pfu_slice/synth.v"
odb = "build/pfu_slice/final.odb"
gds = "build/pfu_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_slice/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

# The bench is the top's, so the memories and the sensor of the other levels
# need their models.
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "droop_thermal_sensor"
model = ["views/droop_thermal_sensor_model.v"]

# PORT BUDGETS
# The fault and replay links take the top's 550 ps plus 50 ps for its port
# buffer and the drop to the slice. The page and command links split the
# cycle with the top's channel stations.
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
name = ["fault_*", "replay_*", "rst_n", "test_mode", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["fault_*", "replay_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The channel station's flops launch the page and command inputs, and their
# clock-to-output counts 10 ps as minimum delay.
[[timing.port]]
name = ["page_*", "cmd_*"]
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
committed = "handoff/pfu_slice/*.lef"
built = "build/pfu_slice/handoff/pfu_slice/*.lef"

[[rebuilt]]
committed = "handoff/pfu_slice/*.lib"
built = "build/pfu_slice/handoff/pfu_slice/*.lib"
