kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "luma_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_ctu_cycles"
max = 19400

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 14300
