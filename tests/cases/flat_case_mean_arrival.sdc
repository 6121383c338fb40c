# Ports of the small two-level netlist, counted from the mean clock arrival (ps, fF)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 600 [get_ports mem_valid]
set_input_delay {*}$core -min 150 [get_ports mem_valid]
set_output_delay {*}$core -max 600 [get_ports {up_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {up_data[*]}]
