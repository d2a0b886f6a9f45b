name,figure,value
pimc,bench_cycles,61936
pimc,bench_rx_samples_per_cycle,1
pimc,bench_window_end_ns,30210.3
pimc,bench_window_start_ns,1703.14
pimc,cell_area_um2,15069
pimc,core_area_um2,47709.4
pimc,die_area_um2,49734.5
pimc,excepted_endpoints,264
pimc,exceptions,14
pimc,hold_slack_ns,0.007043
pimc,max_delays_ns,0.678
pimc,period_ns,0.678168
pimc,power_mw,127.892
pimc,setup_slack_ns,0.011691
pimc,synth_cells,82840
pimc,timed_endpoints,77622
pimc,wire_length_um,704296
pimc-drain,bench_cycles,62362
pimc-drain,bench_rx_samples_per_cycle,1
pimc-drain,bench_window_end_ns,30210.3
pimc-drain,bench_window_start_ns,1703.14
pimc-drain,cell_area_um2,15119.6
pimc-drain,core_area_um2,47709.4
pimc-drain,die_area_um2,49734.5
pimc-drain,excepted_endpoints,270
pimc-drain,exceptions,14
pimc-drain,hold_slack_ns,0.007781
pimc-drain,max_delays_ns,0.678
pimc-drain,period_ns,0.678168
pimc-drain,power_mw,118.186
pimc-drain,setup_slack_ns,0.011347
pimc-drain,synth_cells,82683
pimc-drain,timed_endpoints,78092
pimc-drain,wire_length_um,687994
pimc-eco,bench_cycles,62362
pimc-eco,bench_rx_samples_per_cycle,1
pimc-eco,bench_window_end_ns,30210.3
pimc-eco,bench_window_start_ns,1703.14
pimc-eco,cell_area_um2,15138
pimc-eco,core_area_um2,47709.4
pimc-eco,die_area_um2,49734.5
pimc-eco,excepted_endpoints,264
pimc-eco,exceptions,14
pimc-eco,hold_slack_ns,0.007043
pimc-eco,max_delays_ns,0.678
pimc-eco,period_ns,0.678168
pimc-eco,power_mw,128.029
pimc-eco,setup_slack_ns,0.011754
pimc-eco,synth_cells,83801
pimc-eco,timed_endpoints,77918
pimc-eco,wire_length_um,711436
pimc-metal,bench_cycles,62362
pimc-metal,bench_rx_samples_per_cycle,1
pimc-metal,bench_window_end_ns,30210.3
pimc-metal,bench_window_start_ns,1703.14
pimc-metal,cell_area_um2,15155.6
pimc-metal,core_area_um2,47709.4
pimc-metal,die_area_um2,49734.5
pimc-metal,excepted_endpoints,264
pimc-metal,exceptions,14
pimc-metal,hold_slack_ns,0.006397
pimc-metal,max_delays_ns,0.678
pimc-metal,period_ns,0.678168
pimc-metal,power_mw,119.372
pimc-metal,setup_slack_ns,-0.073607
pimc-metal,synth_cells,83089
pimc-metal,timed_endpoints,77922
pimc-metal,wire_length_um,701395
pimc-recovery,bench_cycles,62362
pimc-recovery,bench_rx_samples_per_cycle,1
pimc-recovery,bench_window_end_ns,30210.3
pimc-recovery,bench_window_start_ns,1703.14
pimc-recovery,cell_area_um2,15145.8
pimc-recovery,core_area_um2,47709.4
pimc-recovery,die_area_um2,49734.5
pimc-recovery,excepted_endpoints,264
pimc-recovery,exceptions,14
pimc-recovery,hold_slack_ns,0.007043
pimc-recovery,max_delays_ns,0.678
pimc-recovery,period_ns,0.678168
pimc-recovery,power_mw,119.138
pimc-recovery,setup_slack_ns,0.011992
pimc-recovery,synth_cells,83190
pimc-recovery,timed_endpoints,77918
pimc-recovery,wire_length_um,712554
pimc-repair,bench_cycles,62362
pimc-repair,bench_rx_samples_per_cycle,1
pimc-repair,bench_window_end_ns,30210.3
pimc-repair,bench_window_start_ns,1703.14
pimc-repair,cell_area_um2,15462.1
pimc-repair,core_area_um2,47709.4
pimc-repair,die_area_um2,49734.5
pimc-repair,excepted_endpoints,270
pimc-repair,exceptions,14
pimc-repair,hold_slack_ns,0.008791
pimc-repair,max_delays_ns,0.678
pimc-repair,period_ns,0.678168
pimc-repair,power_mw,119.795
pimc-repair,setup_slack_ns,0.008091
pimc-repair,synth_cells,86301
pimc-repair,timed_endpoints,78066
pimc-repair,wire_length_um,711356
pimc-respin,bench_cycles,62362
pimc-respin,bench_rx_samples_per_cycle,1
pimc-respin,bench_window_end_ns,30210.3
pimc-respin,bench_window_start_ns,1703.14
pimc-respin,cell_area_um2,15155.6
pimc-respin,core_area_um2,47709.4
pimc-respin,die_area_um2,49734.5
pimc-respin,excepted_endpoints,264
pimc-respin,exceptions,14
pimc-respin,hold_slack_ns,0.006397
pimc-respin,max_delays_ns,0.678
pimc-respin,period_ns,0.678168
pimc-respin,power_mw,119.372
pimc-respin,setup_slack_ns,0.013487
pimc-respin,synth_cells,83190
pimc-respin,timed_endpoints,77918
pimc-respin,wire_length_um,701237
