# One output of the small netlist with a budget that it meets only when counted from the tiles' later clock
source [file join [file dirname [info script]] flat_case_mean_arrival.sdc]
set_output_delay {*}$core -max 900 [get_ports {up_data[3]}]
