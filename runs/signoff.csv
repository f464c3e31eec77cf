name,figure,value
dingle_ed,bench_cycles_per_bin,1.196
dingle_ed,bench_idle_end_ns,5731
dingle_ed,bench_idle_start_ns,3028
dingle_ed,cell_area_um2,12236.8
dingle_ed,core_area_um2,42511.3
dingle_ed,die_area_um2,44281.7
dingle_ed,excepted_endpoints,3632
dingle_ed,exceptions,10
dingle_ed,hold_slack_ns,0.007865
dingle_ed,max_delays_ns,0.9
dingle_ed,period_ns,0.9009
dingle_ed,power_mw,60.5967
dingle_ed,setup_slack_ns,0.084719
dingle_ed,synth_cells,71467
dingle_ed,timed_endpoints,59472
dingle_ed,wire_length_um,516955
