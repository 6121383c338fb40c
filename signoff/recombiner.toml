# Recombiner top level: spine logic, seven SRAMs and eight tiles
include = ["signoff/recombiner.limits.toml", "signoff/recombiner.sources.toml"]
design = "designs/recombiner.json"
patience = 4

[files]
# The top is the release build's, and so is its synthesis
synth = "build/base/build/top/results/1_2_yosys.v"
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

# Design review cases planted back into the RTL, each with the run that covers it
[[fault]]
patch = "tests/faults/staging_write_mask.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/output_bank_collision.patch"
fails = "bench:run/test=bubbles"

[[fault]]
patch = "tests/faults/deskew_bypass_delay0.patch"
fails = "bench:run/test=deskew"

[[fault]]
patch = "tests/faults/deskew_bypass_delay1.patch"
fails = "bench:run/test=deskew"

[[fault]]
patch = "tests/faults/armed_switch_reload.patch"
fails = "bench:run/test=switch"

[[fault]]
patch = "tests/faults/beats_after_core_reset.patch"
fails = "bench:run/test=core_reset"

# Ties rounded half to even planted into the output rounding
[[fault]]
patch = "tests/faults/round_half_even.patch"
fails = "bench:run/test=saturation"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and released through their own synchronizers (rst_n in clk, hresetn in hclk and, for the core-side handshake ends, in clk)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains and have no test bypass, so in shift each raw reset still reaches only their clear pins"

# Handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.u_settings_request.request_toggle", "u_control.u_ahb_slave.u_commit_request.request_toggle", "u_control.u_ahb_slave.u_refill_request.request_toggle", "u_control.u_settings.u_settings_answer.acknowledge_toggle", "u_control.u_coef_store.u_commit_answer.acknowledge_toggle", "u_control.u_settings.u_refill_answer.acknowledge_toggle"]
reason = "request and acknowledge toggles of the settings, commit and refill handshakes, each a register that enters the other clock through a two-flop synchronizer"

# Core status into hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_settings.copy[0]", "u_control.u_settings.core_ready", "u_control.u_settings.fetch_wanted", "u_control.u_settings.core_in_reset", "u_control.u_set_loader.load_busy"]
reason = "core enable, core ready, fetch wanted, core in reset and load busy are single clk registers, each read by the AHB slave through its own two-flop synchronizer"

# Handshake data
[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.settings_word", "u_control.u_ahb_slave.settings_select"]
reason = "the settings word and select flag are loaded in hclk with the request toggle and held until the acknowledge returns, and the core copy takes them only while the synchronized request is open"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.commit_word", "u_control.u_ahb_slave.g_part[*].taps"]
reason = "the staging word address and taps are held while the bus waits on the commit, and the core's commit buffer takes them only while the synchronized request is open and the buffer is empty"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_settings.refill_word", "u_control.u_settings.settings_error", "u_control.u_coef_store.commit_error"]
reason = "the refill word and both error flags are written in clk in the cycle the acknowledge toggles and then held, and the slave takes them only once the synchronized acknowledge ends its wait"

# Scan ports in the RTL, stitched after synthesis
[[inserted]]
hold = { scan_en = 0, "recombiner_tile/scan_in[0]" = 0, "recombiner_tile/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the nine chains stitched on the database after synthesis; the tiles' scan inputs, tied low until then, join the top's chains there and are held at that value, which with scan_en low reaches no register"

# Ports that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["mem_data[10]", "mem_data[11]", "mem_data[12]", "mem_data[13]", "mem_data[14]", "mem_data[15]",
         "mem_data[26]", "mem_data[27]", "mem_data[28]", "mem_data[29]", "mem_data[30]", "mem_data[31]",
         "mem_data[42]", "mem_data[43]", "mem_data[44]", "mem_data[45]", "mem_data[46]", "mem_data[47]",
         "mem_data[58]", "mem_data[59]", "mem_data[60]", "mem_data[61]", "mem_data[62]", "mem_data[63]"]
reason = "each band's sample is 10 bits in a 16-bit field of the beat, and the upper 6 bits are ignored (interface, Beat layout)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer when htrans[1] is high, so SEQ is handled as NONSEQ and IDLE as BUSY (interface, AHB-Lite slave)"

[[allow]]
what = "constant_output"
names = ["hrdata[9]", "hrdata[10]", "hrdata[11]", "hrdata[12]", "hrdata[13]", "hrdata[14]", "hrdata[15]",
         "hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]",
         "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]",
         "hrdata[30]", "hrdata[31]"]
reason = "no register of the slave is wider than 9 bits (DELAYn), and reserved bits read as zero"
