# recombiner_tile, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port environment, matching the spine drivers and loads at the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Data ports
# The top floorplan leaves 60% of the period outside the tile on every data
# port, counted from the mean clock arrival at the tile registers.
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n sample_valid sample_data[*] sample_first sample_swap
                            coef_valid coef_index[*] coef_data[*] tile_parity}]
set data_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports
# The scan ports stay free in this mode, so shift paths get hold repair
# along with the functional ones, at half the period outside the tile.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
