name,figure,value
skyros_mcg,bench_bist_cycles,2681
skyros_mcg,bench_events_per_kcycle,1000
skyros_mcg,bench_verdict_latency_max,9
skyros_mcg,bench_window_end_ns,18150
skyros_mcg,bench_window_start_ns,3590
skyros_mcg,cell_area_um2,8830.19
skyros_mcg,core_area_um2,20289.8
skyros_mcg,die_area_um2,21097.8
skyros_mcg,excepted_endpoints,26166
skyros_mcg,exceptions,42
skyros_mcg,hold_slack_ns,0.007674
skyros_mcg,max_delays_ns,35.909
skyros_mcg,period_ns,0.909
skyros_mcg,power_mw,70.7554
skyros_mcg,power_with_bus_pins_mw,73.9554
skyros_mcg,setup_slack_ns,0.085608
skyros_mcg,synth_cells,43509
skyros_mcg,timed_endpoints,83300
skyros_mcg,wire_length_um,425372
skyros_mcg_1g2,bench_bist_cycles,2681
skyros_mcg_1g2,bench_events_per_kcycle,1000
skyros_mcg_1g2,bench_verdict_latency_max,9
skyros_mcg_1g2,bench_window_end_ns,18150
skyros_mcg_1g2,bench_window_start_ns,3590
skyros_mcg_1g2,cell_area_um2,8830.19
skyros_mcg_1g2,core_area_um2,20289.8
skyros_mcg_1g2,die_area_um2,21097.8
skyros_mcg_1g2,excepted_endpoints,26166
skyros_mcg_1g2,exceptions,42
skyros_mcg_1g2,hold_slack_ns,0.007674
skyros_mcg_1g2,max_delays_ns,35.833
skyros_mcg_1g2,period_ns,0.833
skyros_mcg_1g2,power_mw,74.8505
skyros_mcg_1g2,power_with_bus_pins_mw,78.3505
skyros_mcg_1g2,setup_slack_ns,0.009608
skyros_mcg_1g2,synth_cells,43509
skyros_mcg_1g2,timed_endpoints,83300
skyros_mcg_1g2,wire_length_um,425372
skyros_mcg_eco1,bench_bist_cycles,2681
skyros_mcg_eco1,bench_events_per_kcycle,1000
skyros_mcg_eco1,bench_verdict_latency_max,9
skyros_mcg_eco1,bench_window_end_ns,18150
skyros_mcg_eco1,bench_window_start_ns,3590
skyros_mcg_eco1,cell_area_um2,8754.66
skyros_mcg_eco1,core_area_um2,20289.8
skyros_mcg_eco1,die_area_um2,21097.8
skyros_mcg_eco1,excepted_endpoints,25976
skyros_mcg_eco1,exceptions,42
skyros_mcg_eco1,hold_slack_ns,0.006793
skyros_mcg_eco1,max_delays_ns,35.909
skyros_mcg_eco1,period_ns,0.909
skyros_mcg_eco1,power_mw,116.553
skyros_mcg_eco1,setup_slack_ns,0.009258
skyros_mcg_eco1,synth_cells,43204
skyros_mcg_eco1,timed_endpoints,82988
skyros_mcg_eco1,wire_length_um,424655
