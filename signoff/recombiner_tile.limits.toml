# Recombiner tile: the specification's limits for the hardened partition.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 26,000 cells of one tile
cells = 52000

[limits]
# Static drop inside the tile; the top level takes 2.0% of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the tile drawn at 56% starting utilization (60.1 x 110.4 um)
[[goal]]
figure = "die_area_um2"
max = 6640.0
