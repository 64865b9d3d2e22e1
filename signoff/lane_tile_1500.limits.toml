# Lane tile, 1.5 GHz speed grade: the specification's limits for one hardened
# lane tile of the faster grade. Function, latency and every other target are
# those of the 1.40625 GHz grade; only the main clock's period is shorter.
# Port budgets of the tile are partition budgets and stand in the project's own configuration.

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 19,000 cells for a tile with two sources
cells = 38000

[limits]
# The 3% static drop of each rail is shared equally between the tile and the top
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Main clock, 1.5 GHz (667 ps), at SS 0.63 V 100 C for setup and at FF for hold
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on the functional clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline of the 1.40625 GHz grade's class, at the specification's 62% utilization
[[goal]]
figure = "die_area_um2"
max = 5800
