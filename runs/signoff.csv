name,figure,value
wge_lane,bench_cycles_per_token,74.69
wge_lane,bench_drain_cycles,1024
wge_lane,bench_products_per_cycle,4
wge_lane,bench_sustained_cycles_per_token,90.69
wge_lane,cell_area_um2,3230.74
wge_lane,core_area_um2,9487.5
wge_lane,die_area_um2,9699.78
wge_lane,excepted_endpoints,16
wge_lane,exceptions,8
wge_lane,hold_slack_ns,0.006782
wge_lane,max_delays_ns,1.0666
wge_lane,period_ns,1.0666
wge_lane,power_mw,51.6627
wge_lane,setup_slack_ns,0.006531
wge_lane,synth_cells,20619
wge_lane,timed_endpoints,13338
wge_lane,wire_length_um,128213
