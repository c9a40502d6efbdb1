kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "prim_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "disp_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_pct = [0.0, 40.0]
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[goal]]
figure = "full_tile_cycles"
value = "bench_workload_cycles * 8.0 / bench_workload_prims"
max = 128.5

[[goal]]
figure = "bench_workload_prims"
min = 128

[[goal]]
figure = "die_area_um2"
max = 128555
