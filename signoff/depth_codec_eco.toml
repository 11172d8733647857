# The top after the metal-only ECO of revision 0x01: the base's routed top with spare and tie cells
# reconnected. Same limits and slice; the patched RTL and its synthesis are the reference.
include = ["signoff/depth_codec.limits.toml", "signoff/depth_codec_slice_views.toml", "signoff/depth_codec_bumps.toml"]
name = "depth_codec_eco"
design = "build/eco/src/designs/depth_codec.json"

[files]
synth = "build/eco/synth_depth_codec/depth_codec.v"
def = "build/depth_codec_eco/10_eco.def"
gds = "build/depth_codec_eco/depth_codec.gds"

# No cell of the base's routed top is added, removed, moved or resized, fill included. The changed
# nets take wires on M2 to M6 and vias up to V5, so M7 to M9 and the vias between them stay as they are.
[frozen]
start = "build/depth_codec/10_eco.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["M7", "V6", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare and tie cells are reconnected, and only the changed nets are routed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
scheme = "reset"
from = ["axil_rst_n"]
modes = ["func", "bist"]
reason = "the AXI4-Lite reset passes through two plain flops on axil_clk before it reaches any register"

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
