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
names = ["axi_wdata", "axi_wstrb", "xb_prsp_data", "test_mode"]
reason = "register bits that no register has, message fields that the response input ignores, and the scan test mode, which the design does not need"

# crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_axi_reset_sync.reset_out_n", "u_axi_reset_sync.stage_n", "u_core_reset_sync.reset_out_n", "u_core_reset_sync.stage_n"]
reason = "asserted asynchronously and released through two flops of its clock"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_axi_reset_sync.reset_out_n", "u_axi_reset_sync.stage_n", "u_ctrl_reset_core_sync.reset_out_n", "u_ctrl_reset_core_sync.stage_n", "u_ctrl_reset_sync.reset_out_n", "u_ctrl_reset_sync.stage_n"]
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
