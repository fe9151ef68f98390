# Tabor-PBA partition (pba_partition, hardened once, placed four times)
kind = "block"
kit = "asap7"

# planned size 26,000 cells; ceiling at twice that
cells = 52000

# core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# same port carries the shift and capture clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# 3% at 1.25x the workload, shared with the top: 0.6% here at 1x
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
