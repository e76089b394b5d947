# Cassino-ARE, one hardened level
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power, each macro accessed every cycle
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 2.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and receive latency from the workload
[[goal]]
figure = "bench_stream_rate_pct"
min = 98

[[goal]]
figure = "bench_rx_write_latency_cycles"
max = 12

# Outline fixed at RTL freeze: a 290 um square bounding box around the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 84100
