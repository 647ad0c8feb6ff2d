kind = "block"
kit = "asap7"
cells = 48000

[limits]
size_ratio = 1.0
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeregfile_128x64 = 2.0 }

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 10661
