# Recombiner top level: the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# Static drop from the feed points to the tile pins and spine cells; each tile takes 1.0% of the 3% per rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Memory read port, west
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# Upconverter stream, east
[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AHB-Lite slave, south
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# SRAM power as the specification takes it
[power]
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram_256x128 = 8.0

# One memory beat per cycle at 16 units; throughput scales as units over 16
[[goal]]
figure = "throughput_per_unit_pct"
value = "bench_throughput_pct * 16 / bench_mac_units"
min = 99.0

# Outline at RTL freeze: eight tiles at 56% starting utilization, 10 um channels and the spine (274.9 x 321.3 um)
[[goal]]
figure = "die_area_um2"
max = 88320.0
