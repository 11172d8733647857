include = "signoff/codec_slice.limits.toml"
design = "designs/codec_slice.json"

[files]
synth = "build/synth_codec_slice/codec_slice.v"
def = "build/codec_slice/10_eco.def"
gds = "build/codec_slice/codec_slice.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/codec_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/codec_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/codec_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/codec_slice/bist.sdc"]

# Port budgets: the top's registers take 75% of the period on both sides. The scan ports carry chain
# data only in shift; at the functional period nothing outside drives or samples them, and they keep
# 10% for the wires to the top's chain ports. The scan outputs leave lockup latches that open half a
# period late, so they keep 10% in shift too.
[[timing.port]]
name = "scan_out*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Hand-off views that integration reads from the repository: each whole run proves them equal to the
# views just written from the routed slice ('make views' copies them)
[[rebuilt]]
committed = "views/codec_slice/codec_slice.lef"
built = "build/codec_slice/codec_slice.lef"

[[rebuilt]]
committed = "views/codec_slice/codec_slice_*.lib"
built = "build/codec_slice/codec_slice_*.lib"

# SRAMs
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
what = "unread_input"
names = ["test_mode"]
reason = "the slice needs no test-mode override: its clock gates take scan_en and its reset comes from the top's synchronizer, which the top bypasses in test mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain and where a chain changes clock branch"

[power]
mode = "func"
