# Drava-TRG 1.25 GHz grade limits from the specification
kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3.0

[timing]
# Gray count bits stay in order: bound plus launch and capture skew under one 0.8 ns period
max_delay_ns = 0.6

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# Sample bus from the deserializer
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

# Time-stamp port to the acquisition memory controller
[[timing.port]]
name = "ts_*"
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 10

# AHB-Lite slave
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5

[routing]
top_layer = "M7"

# SRAM power scaled with the access rate from the 1.0 GHz figures
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.75
macro_mw.fakeram_256x64 = 1.875

# Throughput in a catch-up scan with one edge in every block
[[goal]]
figure = "bench_crossings_per_kcycle"
min = 1800

# Latency without contention, west pins to east pins
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline fixed at the 2.0 RTL freeze: 53% utilization, 3:2, long side east-west
[[goal]]
figure = "die_area_um2"
min = 44449
max = 44450
