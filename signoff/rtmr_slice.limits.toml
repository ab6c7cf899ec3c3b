kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_32x46 = 1.5
fakeregfile_64x64 = 2.5

[[goal]]
figure = "bench_throughput_gbps"
min = 40

[[goal]]
figure = "bench_latency_cycles"
max = 60

[[goal]]
figure = "die_area_um2"
max = 6430
