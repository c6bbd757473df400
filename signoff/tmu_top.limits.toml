kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = ["tex_clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_hit_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_interior_cycles"
max = 24

[[goal]]
figure = "bench_max_latency_edge_cycles"
max = 24

[[goal]]
figure = "bench_max_latency_corner_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 138000
