# The slice's RTL built with eight encoder lanes, for its function checks alone: design, bench,
# coverage and mutants. Eight lanes remain a build option, and the layout is the four-lane slice's.
include = "signoff/codec_slice.limits.toml"
name = "codec_slice_lanes8"
design = "designs/codec_slice_lanes8.json"

# The eight-lane trial netlist, read only by a gate-level run ('make trial-synth LANES=8' builds it)
[files]
synth = "build/trial_lanes8/synth/codec_slice.v"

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
