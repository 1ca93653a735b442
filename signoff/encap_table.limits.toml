kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "resolve*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "fetch*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_32x46 = 1.5

[[goal]]
figure = "bench_fetch_mpps"
min = 1190

[[goal]]
figure = "bench_resolve_mpps"
min = 1190

[[goal]]
figure = "bench_mbist_cycles"
max = 40000

[[goal]]
figure = "bench_resolve_latency"
max = 4

[[goal]]
figure = "bench_fetch_latency"
max = 6

# Outline at RTL freeze: four slices in a row with 12 um channels, about
# 4:1, 797.7 x 199.5 um; the bound allows 2% for the strips' snapping.
[[goal]]
figure = "die_area_um2"
max = 162300
