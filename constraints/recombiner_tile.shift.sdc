# recombiner_tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift
# scan_en is held high for the whole mode. It also forces every clock gate
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Ports
# Every port keeps 40% of the shift period outside the tile.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n sample_valid sample_data[*] sample_first sample_swap
                       coef_valid coef_index[*] coef_data[*] tile_parity scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
