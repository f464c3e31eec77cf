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
dingle_ed-1g25,bench_cycles_per_bin,1.2
dingle_ed-1g25,bench_idle_end_ns,5429
dingle_ed-1g25,bench_idle_start_ns,3028
dingle_ed-1g25,cell_area_um2,11336.9
dingle_ed-1g25,core_area_um2,42511.3
dingle_ed-1g25,die_area_um2,44281.7
dingle_ed-1g25,excepted_endpoints,3632
dingle_ed-1g25,exceptions,10
dingle_ed-1g25,hold_slack_ns,0.005034
dingle_ed-1g25,max_delays_ns,0.8
dingle_ed-1g25,period_ns,0.8
dingle_ed-1g25,power_mw,67.2792
dingle_ed-1g25,setup_slack_ns,0.053797
dingle_ed-1g25,synth_cells,68897
dingle_ed-1g25,throughput_gbin_s,4.16667
dingle_ed-1g25,timed_endpoints,59472
dingle_ed-1g25,wire_length_um,506987
dingle_ed-eco1,bench_cycles_per_bin,1.196
dingle_ed-eco1,bench_idle_end_ns,5731
dingle_ed-eco1,bench_idle_start_ns,3028
dingle_ed-eco1,cell_area_um2,12276.7
dingle_ed-eco1,cells_changed,282
dingle_ed-eco1,core_area_um2,42511.3
dingle_ed-eco1,die_area_um2,44281.7
dingle_ed-eco1,excepted_endpoints,3632
dingle_ed-eco1,exceptions,10
dingle_ed-eco1,hold_slack_ns,0.008588
dingle_ed-eco1,max_delays_ns,0.9
dingle_ed-eco1,period_ns,0.9009
dingle_ed-eco1,power_mw,60.6484
dingle_ed-eco1,setup_slack_ns,0.086288
dingle_ed-eco1,synth_cells,71894
dingle_ed-eco1,timed_endpoints,59568
dingle_ed-eco1,wire_length_um,519287
dingle_ed-eco2,bench_cycles_per_bin,1.196
dingle_ed-eco2,bench_idle_end_ns,5731
dingle_ed-eco2,bench_idle_start_ns,3028
dingle_ed-eco2,cell_area_um2,12245
dingle_ed-eco2,cells_changed,136
dingle_ed-eco2,core_area_um2,42511.3
dingle_ed-eco2,die_area_um2,44281.7
dingle_ed-eco2,excepted_endpoints,3640
dingle_ed-eco2,exceptions,10
dingle_ed-eco2,hold_slack_ns,0.007865
dingle_ed-eco2,max_delays_ns,0.9
dingle_ed-eco2,period_ns,0.9009
dingle_ed-eco2,power_mw,60.6075
dingle_ed-eco2,setup_slack_ns,0.08625
dingle_ed-eco2,synth_cells,71533
dingle_ed-eco2,timed_endpoints,59488
dingle_ed-eco2,wire_length_um,518791
dingle_ed-eco3,bench_cycles_per_bin,1.196
dingle_ed-eco3,bench_idle_end_ns,5731
dingle_ed-eco3,bench_idle_start_ns,3028
dingle_ed-eco3,cell_area_um2,12238.5
dingle_ed-eco3,cells_changed,18
dingle_ed-eco3,core_area_um2,42511.3
dingle_ed-eco3,die_area_um2,44281.7
dingle_ed-eco3,excepted_endpoints,3632
dingle_ed-eco3,exceptions,10
dingle_ed-eco3,hold_slack_ns,0.007865
dingle_ed-eco3,max_delays_ns,0.9
dingle_ed-eco3,period_ns,0.9009
dingle_ed-eco3,power_mw,60.5969
dingle_ed-eco3,setup_slack_ns,0.086328
dingle_ed-eco3,synth_cells,71037
dingle_ed-eco3,timed_endpoints,59472
dingle_ed-eco3,wire_length_um,517032
