name,figure,value
eba_pool,bench_egress_cycles_per_message,2.0015
eba_pool,bench_ingress_cycles_per_message,2
eba_pool,bench_release_to_credit_cycles,6
eba_pool,bench_release_to_egress_cycles,7
eba_pool,cell_area_um2,2298.39
eba_pool,cell_power_mw,3.3798
eba_pool,core_area_um2,10587.8
eba_pool,die_area_um2,11037
eba_pool,excepted_endpoints,0
eba_pool,exceptions,1
eba_pool,hold_slack_ns,0.013975
eba_pool,period_ns,1.111
eba_pool,power_mw,71.4245
eba_pool,setup_slack_ns,0.104408
eba_pool,synth_cells,13028
eba_pool,timed_endpoints,16283
eba_pool,wire_length_um,149002
eba_pool-1ghz,bench_egress_cycles_per_message,2
eba_pool-1ghz,bench_ingress_cycles_per_message,2
eba_pool-1ghz,bench_release_to_credit_cycles,6
eba_pool-1ghz,bench_release_to_egress_cycles,7
eba_pool-1ghz,cell_area_um2,2298.95
eba_pool-1ghz,cell_power_mw,3.74952
eba_pool-1ghz,core_area_um2,10587.8
eba_pool-1ghz,die_area_um2,11037
eba_pool-1ghz,excepted_endpoints,0
eba_pool-1ghz,exceptions,1
eba_pool-1ghz,hold_slack_ns,0.001624
eba_pool-1ghz,period_ns,1
eba_pool-1ghz,power_mw,79.6324
eba_pool-1ghz,setup_slack_ns,0.058321
eba_pool-1ghz,synth_cells,12939
eba_pool-1ghz,timed_endpoints,16427
eba_pool-1ghz,wire_length_um,152525
eba_top,bench_egress_cycles_per_message,2.0015
eba_top,bench_ingress_cycles_per_message,2
eba_top,bench_release_to_credit_cycles,6
eba_top,bench_release_to_egress_cycles,7
eba_top,cell_area_um2,5297.07
eba_top,cell_power_mw,13.086
eba_top,core_area_um2,71602.1
eba_top,die_area_um2,72996.6
eba_top,excepted_endpoints,18520
eba_top,exceptions,15
eba_top,hold_slack_ns,0.009029
eba_top,max_delays_ns,13.611
eba_top,period_ns,1.111
eba_top,power_mw,326.878
eba_top,setup_slack_ns,0.060377
eba_top,synth_cells,21172
eba_top,timed_endpoints,49559
eba_top,wire_length_um,575630
eba_top-1ghz,bench_egress_cycles_per_message,2
eba_top-1ghz,bench_ingress_cycles_per_message,2
eba_top-1ghz,bench_release_to_credit_cycles,6
eba_top-1ghz,bench_release_to_egress_cycles,7
eba_top-1ghz,cell_area_um2,5309.13
eba_top-1ghz,cell_power_mw,14.5198
eba_top-1ghz,core_area_um2,71602.1
eba_top-1ghz,die_area_um2,72996.6
eba_top-1ghz,excepted_endpoints,18578
eba_top-1ghz,exceptions,15
eba_top-1ghz,hold_slack_ns,0.007506
eba_top-1ghz,max_delays_ns,13.5
eba_top-1ghz,period_ns,1
eba_top-1ghz,power_mw,364.321
eba_top-1ghz,setup_slack_ns,0.046246
eba_top-1ghz,synth_cells,21358
eba_top-1ghz,timed_endpoints,49674
eba_top-1ghz,wire_length_um,578260
eba_top-eco,bench_egress_cycles_per_message,2
eba_top-eco,bench_ingress_cycles_per_message,2
eba_top-eco,bench_release_to_credit_cycles,6
eba_top-eco,bench_release_to_egress_cycles,7
eba_top-eco,cell_area_um2,5286.11
eba_top-eco,cell_power_mw,13.1833
eba_top-eco,core_area_um2,71602.1
eba_top-eco,die_area_um2,72996.6
eba_top-eco,excepted_endpoints,18578
eba_top-eco,exceptions,15
eba_top-eco,hold_slack_ns,0.010371
eba_top-eco,max_delays_ns,13.611
eba_top-eco,period_ns,1.111
eba_top-eco,power_mw,326.975
eba_top-eco,setup_slack_ns,0.057907
eba_top-eco,synth_cells,21306
eba_top-eco,timed_endpoints,49674
eba_top-eco,wire_length_um,585447
