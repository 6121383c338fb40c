name,figure,value
recombiner,bench_mac_units,16
recombiner,bench_throughput_pct,100
recombiner,bench_window_end_ns,3146
recombiner,bench_window_start_ns,946
recombiner,cell_area_um2,2241.43
recombiner,core_area_um2,85755.8
recombiner,die_area_um2,88312.5
recombiner,excepted_endpoints,828
recombiner,exceptions,14
recombiner,hold_slack_ns,0.01039
recombiner,max_delays_ns,1
recombiner,period_ns,1
recombiner,power_mw,164.645
recombiner,setup_slack_ns,0.005483
recombiner,synth_cells,10642
recombiner,throughput_per_unit_pct,100
recombiner,timed_endpoints,13502
recombiner,wire_length_um,187455
recombiner_tile,bench_mac_units,16
recombiner_tile,bench_throughput_pct,100
recombiner_tile,bench_window_end_ns,3146
recombiner_tile,bench_window_start_ns,946
recombiner_tile,cell_area_um2,3932.44
recombiner_tile,core_area_um2,6422.18
recombiner_tile,die_area_um2,6637.06
recombiner_tile,excepted_endpoints,0
recombiner_tile,exceptions,1
recombiner_tile,hold_slack_ns,0.012173
recombiner_tile,period_ns,1
recombiner_tile,power_mw,13.2362
recombiner_tile,setup_slack_ns,0.008476
recombiner_tile,synth_cells,26191
recombiner_tile,timed_endpoints,15742
recombiner_tile,wire_length_um,127991
