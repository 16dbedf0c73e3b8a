name,figure,value
wge,bench_cycles_per_token,80.86
wge,bench_drain_cycles,1024
wge,bench_products_per_cycle,4
wge,bench_ready_after_reset_cycles,138
wge,bench_sustained_cycles_per_token,96.86
wge,cell_area_um2,4310.58
wge,core_area_um2,130887
wge,die_area_um2,130887
wge,excepted_endpoints,360
wge,exceptions,21
wge,hold_slack_ns,0.003842
wge,max_delays_ns,1.0666
wge,multicycles,30
wge,period_ns,1.0666
wge,power_mw,420.783
wge,setup_slack_ns,0.01566
wge,synth_cells,18633
wge,timed_endpoints,29420
wge,token_cycles_at_4_products,80.86
wge,wire_length_um,343375
wge_lane,bench_cycles_per_token,74.69
wge_lane,bench_drain_cycles,1024
wge_lane,bench_products_per_cycle,4
wge_lane,bench_sustained_cycles_per_token,90.69
wge_lane,cell_area_um2,3062.27
wge_lane,core_area_um2,9487.5
wge_lane,die_area_um2,9699.78
wge_lane,excepted_endpoints,16
wge_lane,exceptions,8
wge_lane,hold_slack_ns,0.006618
wge_lane,max_delays_ns,1.0666
wge_lane,period_ns,1.0666
wge_lane,power_mw,51.7533
wge_lane,setup_slack_ns,0.010701
wge_lane,synth_cells,20158
wge_lane,timed_endpoints,13334
wge_lane,wire_length_um,127758
