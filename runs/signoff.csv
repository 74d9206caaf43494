name,figure,value
dm_dematcher,cell_area_um2,6459.71
dm_dematcher,core_area_um2,25574.3
dm_dematcher,die_area_um2,26589.7
dm_dematcher,excepted_endpoints,0
dm_dematcher,exceptions,1
dm_dematcher,hold_slack_ns,-0.009266
dm_dematcher,period_ns,1.015
dm_dematcher,power_mw,41.1925
dm_dematcher,setup_slack_ns,-0.097225
dm_dematcher,synth_cells,42892
dm_dematcher,timed_endpoints,28827
dm_dematcher,wire_length_um,692605
dm_lane,bench_cycles,69778
dm_lane,bench_rx_amplitudes_per_clock,12
dm_lane,bench_rx_latency_clocks,9
dm_lane,bench_tx_amplitudes_per_clock,12
dm_lane,bench_tx_latency_clocks,8
dm_lane,bench_workload_end_ns,70012.2
dm_lane,bench_workload_start_ns,66863.6
dm_lane,cell_area_um2,2433.2
dm_lane,core_area_um2,12453.2
dm_lane,die_area_um2,12949.8
dm_lane,excepted_endpoints,0
dm_lane,exceptions,1
dm_lane,hold_slack_ns,0.004208
dm_lane,period_ns,1.015
dm_lane,power_mw,18.0306
dm_lane,setup_slack_ns,0.014763
dm_lane,synth_cells,17860
dm_lane,timed_endpoints,8090
dm_lane,wire_length_um,227473
dm_top,bench_cycles,69778
dm_top,bench_rx_amplitudes_per_clock,12
dm_top,bench_rx_latency_clocks,9
dm_top,bench_tx_amplitudes_per_clock,12
dm_top,bench_tx_latency_clocks,8
dm_top,bench_workload_end_ns,70012.2
dm_top,bench_workload_start_ns,66863.6
dm_top,cell_area_um2,1175.66
dm_top,core_area_um2,92381.2
dm_top,die_area_um2,92381.2
dm_top,excepted_endpoints,1490
dm_top,exceptions,20
dm_top,hold_slack_ns,0.001694
dm_top,max_delays_ns,9.015
dm_top,period_ns,1.015
dm_top,power_mw,116.524
dm_top,setup_slack_ns,0.044212
dm_top,synth_cells,7923
dm_top,timed_endpoints,6458
dm_top,wire_length_um,107865
dm_top_b1,bench_cycles,69778
dm_top_b1,bench_rx_amplitudes_per_clock,12
dm_top_b1,bench_rx_latency_clocks,9
dm_top_b1,bench_tx_amplitudes_per_clock,12
dm_top_b1,bench_tx_latency_clocks,8
dm_top_b1,bench_workload_end_ns,70012.2
dm_top_b1,bench_workload_start_ns,66863.6
dm_top_b1,cell_area_um2,1179.45
dm_top_b1,core_area_um2,92381.2
dm_top_b1,die_area_um2,92381.2
dm_top_b1,excepted_endpoints,1490
dm_top_b1,exceptions,20
dm_top_b1,hold_slack_ns,0.000127
dm_top_b1,max_delays_ns,9.015
dm_top_b1,period_ns,1.015
dm_top_b1,power_mw,116.528
dm_top_b1,setup_slack_ns,0.044213
dm_top_b1,synth_cells,7923
dm_top_b1,timed_endpoints,6458
dm_top_b1,wire_length_um,111498
