# Depth codec: the top level, with eight hardened codec slices.
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "encode_start_ns"
to_ns = "encode_end_ns"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axil_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.8868
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "dt*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "mf*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axil_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]

# Scan ports carry data only in shift, where the catch-all entry below holds
# them to 40% of the shift clock; the specification gives them no budget in
# the other modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_pct = [0.0, 0.0]
output_pct = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

[[goal]]
figure = "encode_rate"
value = "bench_encode_cycles_per_tile * bench_encoder_lanes"
max = 64

# Outline with four encoder lanes: eight slice outlines in two rows of four,
# 11 um channels, the 55 um crossbar strip and the edge rows give about
# 240,310 um2.
[[goal]]
figure = "die_area_um2"
max = 241500
