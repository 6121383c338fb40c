# Recombiner top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable
# Sign-off holds scan_en low in this mode. The implementation flow sets
# SCAN_ENABLE_FREE to leave it free, so that hold repair also sees the shift
# paths, and then drops only its setup checks, which shift mode times at 10 ns.
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
  # Setup from scan_en belongs to shift mode, which runs at 100 MHz
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Functional mode: scan multiplexers select the functional data
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their delays carry 10% in
# place of the 5% of the cells
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Memory read port, west
set memory_inputs [get_ports {mem_valid mem_data[*]}]
set_input_delay {*}$core -max 650 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 650 [get_ports mem_credit]
set_output_delay {*}$core -min 0 [get_ports mem_credit]

# Upconverter stream, east
set_input_delay {*}$core -max 450 [get_ports up_ready]
set_input_delay {*}$core -min 0 [get_ports up_ready]
set upconverter_outputs [get_ports {up_valid up_data[*]}]
set_output_delay {*}$core -max 450 $upconverter_outputs
set_output_delay {*}$core -min 0 $upconverter_outputs

# AHB-Lite slave, south
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, half of the period of their chain's clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$fabric -max 2000 [get_ports scan_in[8]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[8]]
set_input_delay {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max 2000 [get_ports scan_out[8]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[8]]

# Resets
# rst_n and hresetn are asynchronous at the pins and reach only the clear
# pins of their reset synchronizers. They are bounded to one core period so
# that every synchronizer sees the assertion within a cycle, and their
# release is synchronized, so they carry no hold check.
set reset_inputs [get_ports {rst_n hresetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and hclk
# Every crossing is a toggle handshake with its data held stable while the
# request is in flight. The data and the toggle are bounded to one core
# period, well inside the two destination cycles of the synchronizer, and
# carry no hold check because the destination samples held data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
