name,figure,value
dfb,bench_cell_interval_cycles,32
dfb,bench_lanes,2
dfb,bench_latency_cycles,26
dfb,bench_solve_cycles,3621
dfb,cell_area_um2,659857
dfb,core_area_um2,6.65607e+06
dfb,die_area_um2,6.7688e+06
dfb,excepted_endpoints,526
dfb,exceptions,10
dfb,hold_slack_ns,0.098405
dfb,lane_rate_margin_cycles,0
dfb,max_delays_ns,13.333
dfb,period_ns,13.333
dfb,power_mw,155.257
dfb,setup_slack_ns,0.087072
dfb,synth_cells,42618
dfb,timed_endpoints,39324
dfb,wire_length_um,3.79994e+06
