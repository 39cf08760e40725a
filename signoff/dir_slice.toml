include = "signoff/dir_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dir_slice.v"
def = "build/flow/final/dir_slice.def"
gds = "build/flow/final/dir_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# A memory test that must flag every 256-word macro, each first at 0xA5, where their models keep one bit at
# one when the bench defines the address. Bit 1 of the address is clear, so a recorded bit stuck at one shows.
[[extra_bench]]
top = "dir_slice_bist_fail_tb"
files = ["tb/dir_slice_bist_fail_tb.sv"]
inc = ["tests/dft"]
defines = { FAKERAM_STUCK_ADDRESS = "8'hA5" }

# Static drop is judged at the heavier of the two sustained workloads, each over the window that its run
# prints. make check-power-workloads runs both with -D and fails unless the one named here is the heavier.
# The march drew 0.3% more than the lookups on the layout of runs/signoff_fourth.rst (runs/power_windows.rst).
[vars]
power_test = "bist"
power_mode = "bist"
power_window = "march"

[power]
workload = "test=$power_test"
mode = "$power_mode"
from_ns = "${power_window}_start_ns"
to_ns = "${power_window}_end_ns"
# Each bump of the map in doc/integration.rst feeds its rail at points 2 um apart along the
# M9 straps under its 16 um pad. Written by scripts/bump_map.py sources, which make
# check-bumps compares with the floorplan.
sources.VDD = [["M9", 20.76, 12.26], ["M9", 20.76, 14.26], ["M9", 20.76, 16.26], ["M9", 20.76, 18.26], ["M9", 20.76, 20.26], ["M9", 20.76, 22.26], ["M9", 20.76, 24.26], ["M9", 20.76, 26.26], ["M9", 14.51, 12.26], ["M9", 14.51, 14.26], ["M9", 14.51, 16.26], ["M9", 14.51, 18.26], ["M9", 14.51, 20.26], ["M9", 14.51, 22.26], ["M9", 14.51, 24.26], ["M9", 14.51, 26.26], ["M9", 120.76, 12.26], ["M9", 120.76, 14.26], ["M9", 120.76, 16.26], ["M9", 120.76, 18.26], ["M9", 120.76, 20.26], ["M9", 120.76, 22.26], ["M9", 120.76, 24.26], ["M9", 120.76, 26.26], ["M9", 114.51, 12.26], ["M9", 114.51, 14.26], ["M9", 114.51, 16.26], ["M9", 114.51, 18.26], ["M9", 114.51, 20.26], ["M9", 114.51, 22.26], ["M9", 114.51, 24.26], ["M9", 114.51, 26.26], ["M9", 220.76, 12.26], ["M9", 220.76, 14.26], ["M9", 220.76, 16.26], ["M9", 220.76, 18.26], ["M9", 220.76, 20.26], ["M9", 220.76, 22.26], ["M9", 220.76, 24.26], ["M9", 220.76, 26.26], ["M9", 214.51, 12.26], ["M9", 214.51, 14.26], ["M9", 214.51, 16.26], ["M9", 214.51, 18.26], ["M9", 214.51, 20.26], ["M9", 214.51, 22.26], ["M9", 214.51, 24.26], ["M9", 214.51, 26.26], ["M9", 70.76, 62.26], ["M9", 70.76, 64.26], ["M9", 70.76, 66.26], ["M9", 70.76, 68.26], ["M9", 70.76, 70.26], ["M9", 70.76, 72.26], ["M9", 70.76, 74.26], ["M9", 70.76, 76.26], ["M9", 64.51, 62.26], ["M9", 64.51, 64.26], ["M9", 64.51, 66.26], ["M9", 64.51, 68.26], ["M9", 64.51, 70.26], ["M9", 64.51, 72.26], ["M9", 64.51, 74.26], ["M9", 64.51, 76.26], ["M9", 170.76, 62.26], ["M9", 170.76, 64.26], ["M9", 170.76, 66.26], ["M9", 170.76, 68.26], ["M9", 170.76, 70.26], ["M9", 170.76, 72.26], ["M9", 170.76, 74.26], ["M9", 170.76, 76.26], ["M9", 164.51, 62.26], ["M9", 164.51, 64.26], ["M9", 164.51, 66.26], ["M9", 164.51, 68.26], ["M9", 164.51, 70.26], ["M9", 164.51, 72.26], ["M9", 164.51, 74.26], ["M9", 164.51, 76.26], ["M9", 270.76, 62.26], ["M9", 270.76, 64.26], ["M9", 270.76, 66.26], ["M9", 270.76, 68.26], ["M9", 270.76, 70.26], ["M9", 270.76, 72.26], ["M9", 270.76, 74.26], ["M9", 270.76, 76.26], ["M9", 264.51, 62.26], ["M9", 264.51, 64.26], ["M9", 264.51, 66.26], ["M9", 264.51, 68.26], ["M9", 264.51, 70.26], ["M9", 264.51, 72.26], ["M9", 264.51, 74.26], ["M9", 264.51, 76.26], ["M9", 20.76, 112.26], ["M9", 20.76, 114.26], ["M9", 20.76, 116.26], ["M9", 20.76, 118.26], ["M9", 20.76, 120.26], ["M9", 20.76, 122.26], ["M9", 20.76, 124.26], ["M9", 20.76, 126.26], ["M9", 14.51, 112.26], ["M9", 14.51, 114.26], ["M9", 14.51, 116.26], ["M9", 14.51, 118.26], ["M9", 14.51, 120.26], ["M9", 14.51, 122.26], ["M9", 14.51, 124.26], ["M9", 14.51, 126.26], ["M9", 120.76, 112.26], ["M9", 120.76, 114.26], ["M9", 120.76, 116.26], ["M9", 120.76, 118.26], ["M9", 120.76, 120.26], ["M9", 120.76, 122.26], ["M9", 120.76, 124.26], ["M9", 120.76, 126.26], ["M9", 114.51, 112.26], ["M9", 114.51, 114.26], ["M9", 114.51, 116.26], ["M9", 114.51, 118.26], ["M9", 114.51, 120.26], ["M9", 114.51, 122.26], ["M9", 114.51, 124.26], ["M9", 114.51, 126.26], ["M9", 220.76, 112.26], ["M9", 220.76, 114.26], ["M9", 220.76, 116.26], ["M9", 220.76, 118.26], ["M9", 220.76, 120.26], ["M9", 220.76, 122.26], ["M9", 220.76, 124.26], ["M9", 220.76, 126.26], ["M9", 214.51, 112.26], ["M9", 214.51, 114.26], ["M9", 214.51, 116.26], ["M9", 214.51, 118.26], ["M9", 214.51, 120.26], ["M9", 214.51, 122.26], ["M9", 214.51, 124.26], ["M9", 214.51, 126.26]]
sources.VSS = [["M9", 74.01, 12.26], ["M9", 74.01, 14.26], ["M9", 74.01, 16.26], ["M9", 74.01, 18.26], ["M9", 74.01, 20.26], ["M9", 74.01, 22.26], ["M9", 74.01, 24.26], ["M9", 74.01, 26.26], ["M9", 67.76, 12.26], ["M9", 67.76, 14.26], ["M9", 67.76, 16.26], ["M9", 67.76, 18.26], ["M9", 67.76, 20.26], ["M9", 67.76, 22.26], ["M9", 67.76, 24.26], ["M9", 67.76, 26.26], ["M9", 174.01, 12.26], ["M9", 174.01, 14.26], ["M9", 174.01, 16.26], ["M9", 174.01, 18.26], ["M9", 174.01, 20.26], ["M9", 174.01, 22.26], ["M9", 174.01, 24.26], ["M9", 174.01, 26.26], ["M9", 167.76, 12.26], ["M9", 167.76, 14.26], ["M9", 167.76, 16.26], ["M9", 167.76, 18.26], ["M9", 167.76, 20.26], ["M9", 167.76, 22.26], ["M9", 167.76, 24.26], ["M9", 167.76, 26.26], ["M9", 274.01, 12.26], ["M9", 274.01, 14.26], ["M9", 274.01, 16.26], ["M9", 274.01, 18.26], ["M9", 274.01, 20.26], ["M9", 274.01, 22.26], ["M9", 274.01, 24.26], ["M9", 274.01, 26.26], ["M9", 267.76, 12.26], ["M9", 267.76, 14.26], ["M9", 267.76, 16.26], ["M9", 267.76, 18.26], ["M9", 267.76, 20.26], ["M9", 267.76, 22.26], ["M9", 267.76, 24.26], ["M9", 267.76, 26.26], ["M9", 24.01, 62.26], ["M9", 24.01, 64.26], ["M9", 24.01, 66.26], ["M9", 24.01, 68.26], ["M9", 24.01, 70.26], ["M9", 24.01, 72.26], ["M9", 24.01, 74.26], ["M9", 24.01, 76.26], ["M9", 17.76, 62.26], ["M9", 17.76, 64.26], ["M9", 17.76, 66.26], ["M9", 17.76, 68.26], ["M9", 17.76, 70.26], ["M9", 17.76, 72.26], ["M9", 17.76, 74.26], ["M9", 17.76, 76.26], ["M9", 124.01, 62.26], ["M9", 124.01, 64.26], ["M9", 124.01, 66.26], ["M9", 124.01, 68.26], ["M9", 124.01, 70.26], ["M9", 124.01, 72.26], ["M9", 124.01, 74.26], ["M9", 124.01, 76.26], ["M9", 117.76, 62.26], ["M9", 117.76, 64.26], ["M9", 117.76, 66.26], ["M9", 117.76, 68.26], ["M9", 117.76, 70.26], ["M9", 117.76, 72.26], ["M9", 117.76, 74.26], ["M9", 117.76, 76.26], ["M9", 224.01, 62.26], ["M9", 224.01, 64.26], ["M9", 224.01, 66.26], ["M9", 224.01, 68.26], ["M9", 224.01, 70.26], ["M9", 224.01, 72.26], ["M9", 224.01, 74.26], ["M9", 224.01, 76.26], ["M9", 217.76, 62.26], ["M9", 217.76, 64.26], ["M9", 217.76, 66.26], ["M9", 217.76, 68.26], ["M9", 217.76, 70.26], ["M9", 217.76, 72.26], ["M9", 217.76, 74.26], ["M9", 217.76, 76.26], ["M9", 74.01, 112.26], ["M9", 74.01, 114.26], ["M9", 74.01, 116.26], ["M9", 74.01, 118.26], ["M9", 74.01, 120.26], ["M9", 74.01, 122.26], ["M9", 74.01, 124.26], ["M9", 74.01, 126.26], ["M9", 67.76, 112.26], ["M9", 67.76, 114.26], ["M9", 67.76, 116.26], ["M9", 67.76, 118.26], ["M9", 67.76, 120.26], ["M9", 67.76, 122.26], ["M9", 67.76, 124.26], ["M9", 67.76, 126.26], ["M9", 174.01, 112.26], ["M9", 174.01, 114.26], ["M9", 174.01, 116.26], ["M9", 174.01, 118.26], ["M9", 174.01, 120.26], ["M9", 174.01, 122.26], ["M9", 174.01, 124.26], ["M9", 174.01, 126.26], ["M9", 167.76, 112.26], ["M9", 167.76, 114.26], ["M9", 167.76, 116.26], ["M9", 167.76, 118.26], ["M9", 167.76, 120.26], ["M9", 167.76, 122.26], ["M9", 167.76, 124.26], ["M9", 167.76, 126.26], ["M9", 274.01, 112.26], ["M9", 274.01, 114.26], ["M9", 274.01, 116.26], ["M9", 274.01, 118.26], ["M9", 274.01, 120.26], ["M9", 274.01, 122.26], ["M9", 274.01, 124.26], ["M9", 274.01, 126.26], ["M9", 267.76, 112.26], ["M9", 267.76, 114.26], ["M9", 267.76, 116.26], ["M9", 267.76, 118.26], ["M9", 267.76, 120.26], ["M9", 267.76, 122.26], ["M9", 267.76, 124.26], ["M9", 267.76, 126.26]]

# ports that the specification's budgets leave out

[[timing.port]]
name = "ctrl_phase"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xb_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctrl_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# in scan test the core and control resets are data on the core clock, with the scan ports' budget
[[timing.port]]
name = "core_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctrl_rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core and control clock registers"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the register map states"

[[allow]]
what = "unread_input"
names = ["axi_wdata", "axi_wstrb", "xb_prsp_data"]
reason = "register bits that no register has, and message fields that the response input ignores"

# crossings

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "ctrl_rst_n"]
reason = "test_mode passes both resets around their synchronizers, and the tester drives them on the core clock, timed as data in the shift and capture constraints"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_out_n", "u_core_reset_sync.stage_n"]
reason = "asserted asynchronously and released through two flops of its clock"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset_core_sync.reset_out_n", "u_ctrl_reset_core_sync.stage_n", "u_ctrl_reset_sync.reset_out_n", "u_ctrl_reset_sync.stage_n"]
reason = "asserted asynchronously and released through two flops of its clock"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_tap_reset_sync.reset_out_n", "u_tap_reset_sync.stage_n"]
reason = "asserted asynchronously and released through two flops of the test clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.acknowledge", "u_bist.done", "u_tap.bist_request", "u_tap.reset_state"]
reason = "BIST start request and TAP reset to the core clock, done and acknowledge back to the test clock, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_bist.array_fail_address", "u_bist.fail", "u_bist.pass", "u_bist.rf_fail_address"]
reason = "BIST results are held once done is set, and the TAP captures them only while its synchronized copy of done is high"

# scan is stitched after placement

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement"
