name,figure,value
macroom_ecf,bench_latency_max_cycles,34
macroom_ecf,bench_latency_min_cycles,34
macroom_ecf,bench_window_cycles,9
macroom_ecf,bench_windows_end_ns,46560
macroom_ecf,bench_windows_start_ns,35760
macroom_ecf,cell_area_um2,971315
macroom_ecf,core_area_um2,2.37759e+06
macroom_ecf,die_area_um2,2.51352e+06
macroom_ecf,excepted_endpoints,1412
macroom_ecf,exceptions,15
macroom_ecf,hold_slack_ns,0.121004
macroom_ecf,latency_spread_cycles,0
macroom_ecf,max_delays_ns,8
macroom_ecf,period_ns,8
macroom_ecf,power_mw,56.3605
macroom_ecf,setup_slack_ns,0.593015
macroom_ecf,synth_cells,56434
macroom_ecf,timed_endpoints,32488
macroom_ecf,wire_length_um,4.50305e+06
