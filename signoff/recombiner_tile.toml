# Recombiner tile, the hardened partition placed eight times at the top
include = "signoff/recombiner_tile.limits.toml"
design = "designs/recombiner_tile.json"

[files]
synth = "build/tile/results/1_2_yosys.v"
odb = "build/tile/results/6_final.odb"
gds = "build/tile/results/6_final.gds"

# Release 1.1: the round stage's change as a functional ECO on the routed
# tile of release 1.0, rebuilt from its commit (flow/lib/release.mk)
[frozen]
start = "build/base/build/tile/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_adder_tree.total_sticky$_DFF_P_"]
reason = "the ECO adds the sticky register, its cone and the rounding gate in free sites and routes only the nets they touch, so the netlist and logic change by design and the base layers by the new cells; the sticky register is the clock tree's one new sink, on the leaf of the half bit's register"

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

# Round half up planted back into the output rounding
[[fault]]
patch = "tests/faults/round_half_up.patch"
fails = "bench:run/test=saturation"
