kind = "block"
kit = "asap7"
cells = 150000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw = { fakeregfile_64x64 = 1.2 }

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

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["tdi", "tms", "tdo"]
modes = ["func", "shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_cell"
max = 10.24

[[goal]]
figure = "bench_latency_cycles"
max = 42

[[goal]]
figure = "die_area_um2"
max = 129322
