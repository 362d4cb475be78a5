name,figure,value
tical,bench_busy_end_ns,7101.5
tical,bench_busy_start_ns,2092.5
tical,bench_idle_end_ns,12163.5
tical,bench_idle_start_ns,7164.3
tical,bench_latency_cycles,12
tical,bench_samples_per_cycle,8
tical,cell_area_um2,6248.26
tical,core_area_um2,19530.8
tical,die_area_um2,20175.8
tical,excepted_endpoints,1946
tical,exceptions,20
tical,hold_slack_ns,0.013516
tical,max_delays_ns,3.8
tical,period_ns,1
tical,power_mw,54.2759
tical,setup_slack_ns,0.032475
tical,synth_cells,49769
tical,timed_endpoints,17788
tical,wire_length_um,243436
tical_1125,bench_busy_end_ns,6541.91
tical_1125,bench_busy_start_ns,2089.41
tical_1125,bench_idle_end_ns,11048.6
tical_1125,bench_idle_start_ns,6604.3
tical_1125,bench_latency_cycles,12
tical_1125,bench_samples_per_cycle,8
tical_1125,cell_area_um2,6300.54
tical_1125,core_area_um2,19530.8
tical_1125,die_area_um2,20175.8
tical_1125,excepted_endpoints,1952
tical_1125,exceptions,20
tical_1125,hold_slack_ns,0.010508
tical_1125,max_delays_ns,3.3767
tical_1125,period_ns,0.8889
tical_1125,power_mw,60.8321
tical_1125,setup_slack_ns,0.019206
tical_1125,synth_cells,49844
tical_1125,timed_endpoints,17804
tical_1125,wire_length_um,246845
tical_low_power,bench_busy_end_ns,7101.5
tical_low_power,bench_busy_start_ns,2092.5
tical_low_power,bench_core_access_waits,4
tical_low_power,bench_first_answered_pclk_edge_after_rst_n,4
tical_low_power,bench_id_access_waits,1
tical_low_power,bench_idle_end_ns,12163.5
tical_low_power,bench_idle_start_ns,7164.3
tical_low_power,bench_latency_cycles,12
tical_low_power,bench_refused_pclk_edges_after_rst_n,3
tical_low_power,bench_samples_per_cycle,8
tical_low_power,cell_area_um2,6093.4
tical_low_power,core_area_um2,19530.8
tical_low_power,die_area_um2,20175.8
tical_low_power,excepted_endpoints,1956
tical_low_power,exceptions,20
tical_low_power,hold_slack_ns,0.011479
tical_low_power,max_delays_ns,3.8
tical_low_power,period_ns,1
tical_low_power,power_mw,52.3013
tical_low_power,setup_slack_ns,0.027521
tical_low_power,synth_cells,49878
tical_low_power,timed_endpoints,17812
tical_low_power,wire_length_um,205502
tical_over_range,bench_busy_end_ns,7101.5
tical_over_range,bench_busy_start_ns,2092.5
tical_over_range,bench_idle_end_ns,12163.5
tical_over_range,bench_idle_start_ns,7164.3
tical_over_range,bench_latency_cycles,12
tical_over_range,bench_samples_per_cycle,8
tical_over_range,cell_area_um2,6281.71
tical_over_range,core_area_um2,19530.8
tical_over_range,die_area_um2,20175.8
tical_over_range,excepted_endpoints,1952
tical_over_range,exceptions,20
tical_over_range,hold_slack_ns,0.015696
tical_over_range,max_delays_ns,3.8
tical_over_range,period_ns,1
tical_over_range,power_mw,54.4209
tical_over_range,setup_slack_ns,0.032144
tical_over_range,synth_cells,49844
tical_over_range,timed_endpoints,17804
tical_over_range,wire_length_um,246732
