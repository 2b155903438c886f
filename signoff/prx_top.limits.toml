kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x256 = 8.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dec*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["req_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["host_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["cmd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_sector_cycles"
max = 129.0

[[goal]]
figure = "bench_bist_cycles"
max = 19999
