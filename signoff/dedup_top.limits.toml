kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "port*_clk"
modes = ["func"]
period_ns = 1.110
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "port*_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "port*_in_ready"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "port*_in_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "dec_ready"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_port_stall_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 126130
