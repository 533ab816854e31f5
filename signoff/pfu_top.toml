include = "signoff/pfu_top.limits.toml"
design = "design.json"
patience = 4

[vars]
partition_views = "build"

[files]
synth = "build/pfu_top/synth.v"
odb = "build/pfu_top/final.odb"
gds = "build/pfu_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pfu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfu_top/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "droop_thermal_sensor"
lef = "views/droop_thermal_sensor.lef"
lib = { slow = "views/droop_thermal_sensor_ss.lib", typical = "views/droop_thermal_sensor_tt.lib", fast = "views/droop_thermal_sensor_ff.lib" }
model = ["views/droop_thermal_sensor_model.v"]

# PARTITIONS
# The routed partitions' views and streams. CI's early run reads views of the
# placed partitions from another folder (partition_views).
[[macro]]
name = "pfu_slice"
lef = "$partition_views/pfu_slice/views/pfu_slice.lef"
gds = "$partition_views/pfu_slice/final.gds"
lib = { slow = "$partition_views/pfu_slice/views/pfu_slice_ss.lib", typical = "$partition_views/pfu_slice/views/pfu_slice_tt.lib", fast = "$partition_views/pfu_slice/views/pfu_slice_ff.lib" }

[[macro]]
name = "pfu_log"
lef = "$partition_views/pfu_log/views/pfu_log.lef"
gds = "$partition_views/pfu_log/final.gds"
lib = { slow = "$partition_views/pfu_log/views/pfu_log_ss.lib", typical = "$partition_views/pfu_log/views/pfu_log_tt.lib", fast = "$partition_views/pfu_log/views/pfu_log_ff.lib" }

# TEST PORT BUDGETS
# Scan ports take a tenth of the period in func, where scan data is static,
# and 40% in shift. In shift the resets are clocked inputs and the functional
# ports keep their functional budgets.
[[timing.port]]
name = ["scan_in[11]", "scan_out[11]"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["fault*", "replay*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after synthesis, and clock gates that synthesis infers open in test mode"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only 32-bit accesses are taken, so address bits 1:0 are ignored, and a transfer is taken on htrans[1] alone, since NONSEQ and SEQ are served alike"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_q_reg", "u_bridge_target.acknowledge_q_reg", "u_registers.interrupt_q_reg", "u_reset_control.clk_rst_q_reg"]
reason = "bridge request and acknowledge, the interrupt to irq, and the clk domain's reset state seen from hclk, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.address_q[*]_reg", "u_ahb_slave.wdata_q[*]_reg", "u_ahb_slave.write_q_reg"]
reason = "held while the request is high; the bridge loads them only after its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_target.read_data_q[*]_reg"]
reason = "held while the acknowledge is high; the slave loads hrdata only after its synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_control.u_hclk_reset.stage1_reg"]
modes = ["func"]
reason = "first stage of the hclk reset synchroniser, cleared with the pin; the register behind it is the second stage"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_clk_pin_reset.stage1_reg", "u_reset_control.u_clk_pin_reset.stage2_reg", "u_reset_control.u_clk_reset.stage1_reg", "u_reset_control.u_clk_reset.stage2_reg"]
modes = ["func"]
reason = "clk reset synchroniser, and its copy on hclk that tells the slave the clk domain is down"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_control.clk_rst_q_reg", "u_reset_control.clk_down_q_reg"]
modes = ["func"]
reason = "each synchroniser's output is the pin ANDed with its last stage, so the reset asserts at once; the flop behind it may sample that edge late by one cycle, and its input stays low until the synchroniser releases"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_reset_control.hclk_rst_q_reg"]
modes = ["func"]
reason = "the register behind the hclk synchroniser samples the pin ANDed with the first stage: it releases as the second stage, and takes an assertion at the next hclk edge, or one edge later if it resolves late; every flop and clock-gate enable of the AHB slave takes its output, so all of them see one assertion edge"

# HAND-OFF CONSTRAINTS
# The committed SDC equals the copy that make handoff writes, generator line
# included.
[[rebuilt]]
committed = "handoff/pfu_top/*.sdc"
built = "build/pfu_top/handoff/pfu_top/*.sdc"

# BUMPS
# Each 16 um pad on the 40 um checkerboard feeds its net's M9 straps under it:
# three points a strap, at the pad's lower edge, centre and upper edge.
# VDD_SENSOR has the pad over the sensor and the one above it. The lists are
# generated: make ir-early-pfu_top writes them to
# build/pfu_top/reports/power_sources.toml from the placed bumps.
[power]
sources.VDD = [
  ["M9", 104.080, 117.070], ["M9", 104.080, 125.070], ["M9", 104.080, 133.070], ["M9", 104.080, 197.070],
  ["M9", 104.080, 205.070], ["M9", 104.080, 213.070], ["M9", 104.080, 37.070], ["M9", 104.080, 45.070],
  ["M9", 104.080, 53.070], ["M9", 134.080, 157.070], ["M9", 134.080, 165.070], ["M9", 134.080, 173.070],
  ["M9", 134.080, 77.070], ["M9", 134.080, 85.070], ["M9", 134.080, 93.070], ["M9", 14.080, 117.070],
  ["M9", 14.080, 125.070], ["M9", 14.080, 133.070], ["M9", 14.080, 197.070], ["M9", 14.080, 205.070],
  ["M9", 14.080, 213.070], ["M9", 14.080, 37.070], ["M9", 14.080, 45.070], ["M9", 14.080, 53.070],
  ["M9", 140.080, 157.070], ["M9", 140.080, 165.070], ["M9", 140.080, 173.070], ["M9", 140.080, 77.070],
  ["M9", 140.080, 85.070], ["M9", 140.080, 93.070], ["M9", 146.080, 157.070], ["M9", 146.080, 165.070],
  ["M9", 146.080, 173.070], ["M9", 146.080, 77.070], ["M9", 146.080, 85.070], ["M9", 146.080, 93.070],
  ["M9", 170.080, 117.070], ["M9", 170.080, 125.070], ["M9", 170.080, 133.070], ["M9", 170.080, 197.070],
  ["M9", 170.080, 205.070], ["M9", 170.080, 213.070], ["M9", 170.080, 37.070], ["M9", 170.080, 45.070],
  ["M9", 170.080, 53.070], ["M9", 176.080, 117.070], ["M9", 176.080, 125.070], ["M9", 176.080, 133.070],
  ["M9", 176.080, 197.070], ["M9", 176.080, 205.070], ["M9", 176.080, 213.070], ["M9", 176.080, 37.070],
  ["M9", 176.080, 45.070], ["M9", 176.080, 53.070], ["M9", 182.080, 117.070], ["M9", 182.080, 125.070],
  ["M9", 182.080, 133.070], ["M9", 182.080, 197.070], ["M9", 182.080, 205.070], ["M9", 182.080, 213.070],
  ["M9", 182.080, 37.070], ["M9", 182.080, 45.070], ["M9", 182.080, 53.070], ["M9", 20.080, 117.070],
  ["M9", 20.080, 125.070], ["M9", 20.080, 133.070], ["M9", 20.080, 197.070], ["M9", 20.080, 205.070],
  ["M9", 20.080, 213.070], ["M9", 20.080, 37.070], ["M9", 20.080, 45.070], ["M9", 20.080, 53.070],
  ["M9", 212.080, 157.070], ["M9", 212.080, 165.070], ["M9", 212.080, 173.070], ["M9", 212.080, 77.070],
  ["M9", 212.080, 85.070], ["M9", 212.080, 93.070], ["M9", 218.080, 157.070], ["M9", 218.080, 165.070],
  ["M9", 218.080, 173.070], ["M9", 218.080, 77.070], ["M9", 218.080, 85.070], ["M9", 218.080, 93.070],
  ["M9", 224.080, 157.070], ["M9", 224.080, 165.070], ["M9", 224.080, 173.070], ["M9", 224.080, 77.070],
  ["M9", 224.080, 85.070], ["M9", 224.080, 93.070], ["M9", 254.080, 197.070], ["M9", 254.080, 205.070],
  ["M9", 254.080, 213.070], ["M9", 254.080, 37.070], ["M9", 254.080, 45.070], ["M9", 254.080, 53.070],
  ["M9", 26.080, 117.070], ["M9", 26.080, 125.070], ["M9", 26.080, 133.070], ["M9", 26.080, 197.070],
  ["M9", 26.080, 205.070], ["M9", 26.080, 213.070], ["M9", 26.080, 37.070], ["M9", 26.080, 45.070],
  ["M9", 26.080, 53.070], ["M9", 260.080, 197.070], ["M9", 260.080, 205.070], ["M9", 260.080, 213.070],
  ["M9", 260.080, 37.070], ["M9", 260.080, 45.070], ["M9", 260.080, 53.070], ["M9", 266.080, 197.070],
  ["M9", 266.080, 205.070], ["M9", 266.080, 213.070], ["M9", 266.080, 37.070], ["M9", 266.080, 45.070],
  ["M9", 266.080, 53.070], ["M9", 290.080, 77.070], ["M9", 290.080, 85.070], ["M9", 290.080, 93.070],
  ["M9", 296.080, 77.070], ["M9", 296.080, 85.070], ["M9", 296.080, 93.070], ["M9", 302.080, 77.070],
  ["M9", 302.080, 85.070], ["M9", 302.080, 93.070], ["M9", 332.080, 37.070], ["M9", 332.080, 45.070],
  ["M9", 332.080, 53.070], ["M9", 338.080, 37.070], ["M9", 338.080, 45.070], ["M9", 338.080, 53.070],
  ["M9", 344.080, 37.070], ["M9", 344.080, 45.070], ["M9", 344.080, 53.070], ["M9", 374.080, 77.070],
  ["M9", 374.080, 85.070], ["M9", 374.080, 93.070], ["M9", 380.080, 77.070], ["M9", 380.080, 85.070],
  ["M9", 380.080, 93.070], ["M9", 386.080, 77.070], ["M9", 386.080, 85.070], ["M9", 386.080, 93.070],
  ["M9", 410.080, 37.070], ["M9", 410.080, 45.070], ["M9", 410.080, 53.070], ["M9", 416.080, 37.070],
  ["M9", 416.080, 45.070], ["M9", 416.080, 53.070], ["M9", 422.080, 37.070], ["M9", 422.080, 45.070],
  ["M9", 422.080, 53.070], ["M9", 50.080, 157.070], ["M9", 50.080, 165.070], ["M9", 50.080, 173.070],
  ["M9", 50.080, 77.070], ["M9", 50.080, 85.070], ["M9", 50.080, 93.070], ["M9", 56.080, 157.070],
  ["M9", 56.080, 165.070], ["M9", 56.080, 173.070], ["M9", 56.080, 77.070], ["M9", 56.080, 85.070],
  ["M9", 56.080, 93.070], ["M9", 62.080, 157.070], ["M9", 62.080, 165.070], ["M9", 62.080, 173.070],
  ["M9", 62.080, 77.070], ["M9", 62.080, 85.070], ["M9", 62.080, 93.070], ["M9", 92.080, 117.070],
  ["M9", 92.080, 125.070], ["M9", 92.080, 133.070], ["M9", 92.080, 197.070], ["M9", 92.080, 205.070],
  ["M9", 92.080, 213.070], ["M9", 92.080, 37.070], ["M9", 92.080, 45.070], ["M9", 92.080, 53.070],
  ["M9", 98.080, 117.070], ["M9", 98.080, 125.070], ["M9", 98.080, 133.070], ["M9", 98.080, 197.070],
  ["M9", 98.080, 205.070], ["M9", 98.080, 213.070], ["M9", 98.080, 37.070], ["M9", 98.080, 45.070],
  ["M9", 98.080, 53.070],
]
sources.VSS = [
  ["M9", 101.080, 157.070], ["M9", 101.080, 165.070], ["M9", 101.080, 173.070], ["M9", 101.080, 77.070],
  ["M9", 101.080, 85.070], ["M9", 101.080, 93.070], ["M9", 107.080, 157.070], ["M9", 107.080, 165.070],
  ["M9", 107.080, 173.070], ["M9", 107.080, 77.070], ["M9", 107.080, 85.070], ["M9", 107.080, 93.070],
  ["M9", 11.080, 157.070], ["M9", 11.080, 165.070], ["M9", 11.080, 173.070], ["M9", 11.080, 77.070],
  ["M9", 11.080, 85.070], ["M9", 11.080, 93.070], ["M9", 131.080, 117.070], ["M9", 131.080, 125.070],
  ["M9", 131.080, 133.070], ["M9", 131.080, 197.070], ["M9", 131.080, 205.070], ["M9", 131.080, 213.070],
  ["M9", 131.080, 37.070], ["M9", 131.080, 45.070], ["M9", 131.080, 53.070], ["M9", 137.080, 117.070],
  ["M9", 137.080, 125.070], ["M9", 137.080, 133.070], ["M9", 137.080, 197.070], ["M9", 137.080, 205.070],
  ["M9", 137.080, 213.070], ["M9", 137.080, 37.070], ["M9", 137.080, 45.070], ["M9", 137.080, 53.070],
  ["M9", 143.080, 117.070], ["M9", 143.080, 125.070], ["M9", 143.080, 133.070], ["M9", 143.080, 197.070],
  ["M9", 143.080, 205.070], ["M9", 143.080, 213.070], ["M9", 143.080, 37.070], ["M9", 143.080, 45.070],
  ["M9", 143.080, 53.070], ["M9", 17.080, 157.070], ["M9", 17.080, 165.070], ["M9", 17.080, 173.070],
  ["M9", 17.080, 77.070], ["M9", 17.080, 85.070], ["M9", 17.080, 93.070], ["M9", 173.080, 157.070],
  ["M9", 173.080, 165.070], ["M9", 173.080, 173.070], ["M9", 173.080, 77.070], ["M9", 173.080, 85.070],
  ["M9", 173.080, 93.070], ["M9", 179.080, 157.070], ["M9", 179.080, 165.070], ["M9", 179.080, 173.070],
  ["M9", 179.080, 77.070], ["M9", 179.080, 85.070], ["M9", 179.080, 93.070], ["M9", 185.080, 157.070],
  ["M9", 185.080, 165.070], ["M9", 185.080, 173.070], ["M9", 185.080, 77.070], ["M9", 185.080, 85.070],
  ["M9", 185.080, 93.070], ["M9", 215.080, 117.070], ["M9", 215.080, 125.070], ["M9", 215.080, 133.070],
  ["M9", 215.080, 197.070], ["M9", 215.080, 205.070], ["M9", 215.080, 213.070], ["M9", 215.080, 37.070],
  ["M9", 215.080, 45.070], ["M9", 215.080, 53.070], ["M9", 221.080, 117.070], ["M9", 221.080, 125.070],
  ["M9", 221.080, 133.070], ["M9", 221.080, 197.070], ["M9", 221.080, 205.070], ["M9", 221.080, 213.070],
  ["M9", 221.080, 37.070], ["M9", 221.080, 45.070], ["M9", 221.080, 53.070], ["M9", 227.080, 117.070],
  ["M9", 227.080, 125.070], ["M9", 227.080, 133.070], ["M9", 227.080, 197.070], ["M9", 227.080, 205.070],
  ["M9", 227.080, 213.070], ["M9", 227.080, 37.070], ["M9", 227.080, 45.070], ["M9", 227.080, 53.070],
  ["M9", 23.080, 157.070], ["M9", 23.080, 165.070], ["M9", 23.080, 173.070], ["M9", 23.080, 77.070],
  ["M9", 23.080, 85.070], ["M9", 23.080, 93.070], ["M9", 253.975, 77.070], ["M9", 253.975, 85.070],
  ["M9", 253.975, 93.070], ["M9", 258.832, 77.070], ["M9", 258.832, 85.070], ["M9", 258.832, 93.070],
  ["M9", 263.689, 77.070], ["M9", 263.689, 85.070], ["M9", 263.689, 93.070], ["M9", 293.080, 37.070],
  ["M9", 293.080, 45.070], ["M9", 293.080, 53.070], ["M9", 299.080, 37.070], ["M9", 299.080, 45.070],
  ["M9", 299.080, 53.070], ["M9", 305.080, 37.070], ["M9", 305.080, 45.070], ["M9", 305.080, 53.070],
  ["M9", 335.080, 77.070], ["M9", 335.080, 85.070], ["M9", 335.080, 93.070], ["M9", 341.080, 77.070],
  ["M9", 341.080, 85.070], ["M9", 341.080, 93.070], ["M9", 347.080, 77.070], ["M9", 347.080, 85.070],
  ["M9", 347.080, 93.070], ["M9", 371.080, 37.070], ["M9", 371.080, 45.070], ["M9", 371.080, 53.070],
  ["M9", 377.080, 37.070], ["M9", 377.080, 45.070], ["M9", 377.080, 53.070], ["M9", 383.080, 37.070],
  ["M9", 383.080, 45.070], ["M9", 383.080, 53.070], ["M9", 413.080, 77.070], ["M9", 413.080, 85.070],
  ["M9", 413.080, 93.070], ["M9", 419.080, 77.070], ["M9", 419.080, 85.070], ["M9", 419.080, 93.070],
  ["M9", 425.080, 77.070], ["M9", 425.080, 85.070], ["M9", 425.080, 93.070], ["M9", 53.080, 117.070],
  ["M9", 53.080, 125.070], ["M9", 53.080, 133.070], ["M9", 53.080, 197.070], ["M9", 53.080, 205.070],
  ["M9", 53.080, 213.070], ["M9", 53.080, 37.070], ["M9", 53.080, 45.070], ["M9", 53.080, 53.070],
  ["M9", 59.080, 117.070], ["M9", 59.080, 125.070], ["M9", 59.080, 133.070], ["M9", 59.080, 197.070],
  ["M9", 59.080, 205.070], ["M9", 59.080, 213.070], ["M9", 59.080, 37.070], ["M9", 59.080, 45.070],
  ["M9", 59.080, 53.070], ["M9", 65.080, 117.070], ["M9", 65.080, 125.070], ["M9", 65.080, 133.070],
  ["M9", 65.080, 197.070], ["M9", 65.080, 205.070], ["M9", 65.080, 213.070], ["M9", 65.080, 37.070],
  ["M9", 65.080, 45.070], ["M9", 65.080, 53.070], ["M9", 95.080, 157.070], ["M9", 95.080, 165.070],
  ["M9", 95.080, 173.070], ["M9", 95.080, 77.070], ["M9", 95.080, 85.070], ["M9", 95.080, 93.070],
]
sources.VDD_SENSOR = [
  ["M9", 251.546, 119.070], ["M9", 251.546, 125.070], ["M9", 251.546, 133.070], ["M9", 251.546, 157.070],
  ["M9", 251.546, 165.070], ["M9", 251.546, 173.070], ["M9", 256.404, 119.070], ["M9", 256.404, 125.070],
  ["M9", 256.404, 133.070], ["M9", 256.404, 157.070], ["M9", 256.404, 165.070], ["M9", 256.404, 173.070],
  ["M9", 261.260, 119.070], ["M9", 261.260, 125.070], ["M9", 261.260, 133.070], ["M9", 261.260, 157.070],
  ["M9", 261.260, 165.070], ["M9", 261.260, 173.070], ["M9", 266.118, 119.070], ["M9", 266.118, 125.070],
  ["M9", 266.118, 133.070], ["M9", 266.118, 157.070], ["M9", 266.118, 165.070], ["M9", 266.118, 173.070],
]
