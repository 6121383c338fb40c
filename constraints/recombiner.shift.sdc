# Recombiner top, scan shift mode (ps, fF)

# Core chains' clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite chain's clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable
# Shift mode: every scan multiplexer selects scan_in and every clock gate is
# forced on through its test enable
set_case_analysis 1 [get_ports scan_en]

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

# Every port takes 40% of the shift period
set core_inputs [get_ports {mem_valid mem_data[*] up_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {mem_credit up_valid up_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[8]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[8]}]

# Memory port, upconverter and core chains
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite slave and its chain
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Resets
# rst_n and hresetn are asynchronous at the pins and reach only the clear
# pins of their reset synchronizers. They keep the functional mode's bound of
# one core period, and their release is synchronized, so no hold check.
set reset_inputs [get_ports {rst_n hresetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and hclk
# The chains hold flip-flops of one clock each, so a path between the clocks
# is a functional crossing that a capture cycle may exercise. It keeps the
# functional mode's bound of one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
