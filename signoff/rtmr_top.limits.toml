kind = "block"
kit = "asap7"
cells = 26000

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

[[timing.port]]
name = "a_rx_data_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "b_rx_data_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "a_tx_data_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "b_tx_data_*"
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_throughput_gbps"
min = 320

[[goal]]
figure = "bench_latency_cycles"
max = 60

[[goal]]
figure = "die_area_um2"
max = 63100

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.49
max = 1.51
