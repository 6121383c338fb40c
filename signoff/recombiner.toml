# Recombiner top level: spine logic, seven SRAMs and eight tiles
include = ["signoff/recombiner.limits.toml", "signoff/recombiner.sources.toml"]
design = "designs/recombiner.json"
patience = 4

[files]
synth = "build/top/results/1_2_yosys.v"
odb = "build/top/results/6_final.odb"
gds = "build/top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/recombiner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/recombiner.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "recombiner_tile"
lef = "build/tile/results/recombiner_tile.lef"
gds = "build/tile/results/6_final.gds"
lib = { slow = "build/tile/results/recombiner_tile_slow.lib", typical = "build/tile/results/recombiner_tile_typical.lib", fast = "build/tile/results/recombiner_tile_fast.lib" }

# Sample throughput at the accepted 8-unit size
[[extra_bench]]
top = "recombiner_tb"
files = ["tb/recombiner_tb.sv"]
defines = { RECOMBINER_MAC_UNITS = 8 }
plusargs = ["+test=workload", "+test=bubbles"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through their own synchronizers"

# Scan ports in the RTL, stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the nine chains stitched on the database after synthesis"
