# Lamego-TRIG top level, 1.5 GHz speed grade: the specification's limits.
# Function, latency and every other target are those of the 1.40625 GHz
# grade; only the main clock's period is shorter.

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 25,000 cells
cells = 50000

[limits]
# The 3% static drop of each rail is shared equally between the top and the tiles
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Main clock, 1.5 GHz (667 ps), at SS 0.63 V 100 C for setup and at FF for hold
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.021]

# Register port clock, 200 MHz, asynchronous to the main clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on both functional clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Samples, bottom edge, 300 ps after the main clock
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

# Events, right edge, 350 ps outside the block in both directions
[[timing.port]]
name = ["event_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Register port, top edge, 2.0 ns outside the block on the register port clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan data in every mode, and every port during shift
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load outside the block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: 16 samples every cycle (24 GS/s)
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

# Sample-to-event latency, constant and at most 30 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 30

# Outline of the 1.40625 GHz grade's class, at the specification's 62% utilization in the tile:
# sixteen tiles, their channels, the bottom strip and the control region
[[goal]]
figure = "die_area_um2"
max = 110000
