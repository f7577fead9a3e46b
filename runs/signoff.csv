name,figure,value
eba_pool,bench_egress_cycles_per_message,2.0015
eba_pool,bench_ingress_cycles_per_message,2
eba_pool,bench_release_to_credit_cycles,6
eba_pool,bench_release_to_egress_cycles,7
eba_pool,cell_area_um2,2444.45
eba_pool,core_area_um2,10587.8
eba_pool,die_area_um2,11037
eba_pool,excepted_endpoints,0
eba_pool,exceptions,1
eba_pool,hold_slack_ns,0.01013
eba_pool,period_ns,1.111
eba_pool,power_mw,72.4495
eba_pool,setup_slack_ns,0.080279
eba_pool,synth_cells,13640
eba_pool,timed_endpoints,16283
eba_pool,wire_length_um,154583
eba_top,bench_egress_cycles_per_message,2.0015
eba_top,bench_ingress_cycles_per_message,2
eba_top,bench_release_to_credit_cycles,6
eba_top,bench_release_to_egress_cycles,7
eba_top,cell_area_um2,5416.19
eba_top,core_area_um2,71602.1
eba_top,die_area_um2,72996.6
eba_top,excepted_endpoints,316
eba_top,exceptions,15
eba_top,hold_slack_ns,0.00766
eba_top,max_delays_ns,13.611
eba_top,period_ns,1.111
eba_top,power_mw,332.888
eba_top,setup_slack_ns,0.041631
eba_top,synth_cells,23303
eba_top,timed_endpoints,49195
eba_top,wire_length_um,581905
