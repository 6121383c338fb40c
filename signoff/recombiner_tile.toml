# Recombiner tile, the hardened partition placed eight times at the top
include = "signoff/recombiner_tile.limits.toml"
design = "designs/recombiner_tile.json"

[files]
synth = "build/tile/results/1_2_yosys.v"
odb = "build/tile/results/6_final.odb"
gds = "build/tile/results/6_final.gds"

# SRAMs of the top, simulated around the tile by the top's testbench
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The tile on its own: the parity strap, marks and row words outside their
# valid cycles, result_data between results, and resets in mid-traffic
[[extra_bench]]
top = "recombiner_tile_tb"
files = ["tb/recombiner_tile_tb.sv"]
inc = ["rtl"]
plusargs = ["+tile_parity=0", "+tile_parity=1"]

[[mode]]
name = "func"
sdc = ["constraints/recombiner_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/recombiner_tile.shift.sdc"]

# Crossings
# The tile runs on clk alone and takes rst_n already synchronized by the top's
# reset tree, so it has no [[crossing]] entry.

# Tile port budgets: 60% of the period outside the tile each way, from the top floorplan
[[timing.port]]
name = ["sample_*", "coef_*", "result_*", "rst_n", "tile_parity"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan chains are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the two chains stitched on the database after synthesis"

# Ties rounded half to even planted into the output rounding
[[fault]]
patch = "tests/faults/round_half_even.patch"
fails = "bench:run/test=saturation"
