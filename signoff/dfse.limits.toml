# dfse: the top level, the spine and sixteen dfse_tile instances
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.753]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 100.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 58.0

# Outline at RTL freeze: sixteen tiles at 58% starting utilization, the spine and the channels
[[goal]]
figure = "die_area_um2"
max = 316000.0
