# Agama-RME top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x34 = 2.0
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.540]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.830]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_gps"
min = 1.19

[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline at RTL freeze: 409.05 um x 163.62 um, from the partition's 51% utilization
[[goal]]
figure = "die_area_um2"
max = 66929
