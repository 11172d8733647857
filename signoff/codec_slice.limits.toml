# Codec slice: the partition placed eight times in the depth codec.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
from_ns = "encode_start_ns"
to_ns = "encode_end_ns"
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Outline with four encoder lanes: 54% utilization of the four-lane slice's
# scanned cells with tree and repair (8,407 um2) and its macros (3,511 um2)
# gives a 1:1.5 core of 22,070 um2 and a die of about 22,820 um2 on the row
# and site grid; the bound allows 1.5% for that grid.
[[goal]]
figure = "die_area_um2"
max = 23200
