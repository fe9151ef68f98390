# Tabor-PBA top level (tabor_pba)
kind = "block"
kit = "asap7"

# planned size of the top's own logic 14,000 cells; ceiling at twice that
cells = 28000

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# west: pair stream
[[timing.port]]
name = ["pair_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]

# west: token stream
[[timing.port]]
name = ["token_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.625]

# east: output stream; out_ready takes the pair port's input budget
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.625]

# north: APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port in the test modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outside drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# 3% at 1.25x the workload, shared with the partitions: 1.8% here at 1x
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

# throughput: one pair element every 512/L cycles
[[goal]]
figure = "pair_interval_ratio"
value = "bench_pair_cycles * bench_lanes / 512"
max = 1.0

[[goal]]
figure = "bench_lanes"
min = 16
max = 32

# latency: last pair element of a query to its first output beat
[[goal]]
figure = "bench_latency_cycles"
max = 80
