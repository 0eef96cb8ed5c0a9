name,figure,value
ide_rx,bench_link_beats_per_kcycle,125
ide_rx,bench_release_latency_cycles,12
ide_rx,bench_traffic_end_ns,23856
ide_rx,bench_traffic_start_ns,2264
ide_rx,cell_area_um2,24593.9
ide_rx,core_area_um2,59879.5
ide_rx,die_area_um2,60980.5
ide_rx,excepted_endpoints,364
ide_rx,exceptions,14
ide_rx,hold_slack_ns,0.002778
ide_rx,max_delays_ns,1
ide_rx,period_ns,1
ide_rx,power_mw,114.056
ide_rx,setup_slack_ns,0.010223
ide_rx,synth_cells,177655
ide_rx,timed_endpoints,89621
ide_rx,wire_length_um,1.37012e+06
ide_rx_eco,bench_link_beats_per_kcycle,125
ide_rx_eco,bench_release_latency_cycles,12
ide_rx_eco,bench_traffic_end_ns,23856
ide_rx_eco,bench_traffic_start_ns,2264
ide_rx_eco,cell_area_um2,24593.9
ide_rx_eco,core_area_um2,59879.5
ide_rx_eco,die_area_um2,60980.5
ide_rx_eco,excepted_endpoints,364
ide_rx_eco,exceptions,14
ide_rx_eco,hold_slack_ns,0.002107
ide_rx_eco,max_delays_ns,1
ide_rx_eco,period_ns,1
ide_rx_eco,power_mw,114.927
ide_rx_eco,setup_slack_ns,0.010264
ide_rx_eco,synth_cells,177655
ide_rx_eco,timed_endpoints,89621
ide_rx_eco,wire_length_um,1.37012e+06
