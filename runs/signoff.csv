name,figure,value
macroom_ecf,bench_latency_max_cycles,34
macroom_ecf,bench_latency_min_cycles,34
macroom_ecf,bench_window_cycles,9
macroom_ecf,cell_area_um2,960097
macroom_ecf,core_area_um2,2.37759e+06
macroom_ecf,die_area_um2,2.51352e+06
macroom_ecf,excepted_endpoints,1372
macroom_ecf,exceptions,15
macroom_ecf,hold_slack_ns,0.126505
macroom_ecf,latency_spread_cycles,0
macroom_ecf,max_delays_ns,8
macroom_ecf,period_ns,8
macroom_ecf,power_mw,51.3694
macroom_ecf,setup_slack_ns,0.664792
macroom_ecf,synth_cells,59418
macroom_ecf,timed_endpoints,31639
macroom_ecf,wire_length_um,4.41752e+06
