# The slice is a box without views until its layout has written them: -D slice=box
include = ["signoff/depth_codec.limits.toml", "signoff/depth_codec_slice_$slice.toml", "signoff/depth_codec_bumps.toml"]
design = "designs/depth_codec.json"

[vars]
slice = "views"

[files]
synth = "build/synth_depth_codec/depth_codec.v"
def = "build/depth_codec/10_eco.def"
gds = "build/depth_codec/depth_codec.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/depth_codec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/depth_codec/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/depth_codec/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/depth_codec/bist.sdc"]

# The SRAMs inside the hardened slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains by placement"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the register map states"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[3]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded, and no register has a field in bit 3, as the register map states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain and where a chain changes clock branch"

[power]
mode = "func"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the core reset passes through two plain flops on core_clk before it reaches any register"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
modes = ["shift", "capture"]
reason = "in scan test the synchronizers are bypassed and the tester drives each reset synchronously to its clock, timed by its input delay"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "asynchronous clear of the TAP's own flops only, whose recovery and removal are timed against jtag_tck"

[[crossing]]
scheme = "static"
from = ["u_jtag_tap.test_mode", "u_jtag_tap.bist_enable"]
reason = "the test control bits change only while the core is idle; set_max_delay bounds their wires"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_start_toggle"]
reason = "the BIST start level toggles once per start and enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_sync.all_done", "g_slice*.u_slice"]
to = ["u_bist_sync.u_status_sync.stage1"]
reason = "the done and fail flags are held until the next start and return to TCK through two-flop synchronizers"
