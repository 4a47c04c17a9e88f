name,figure,value
nra,bench_cycles,5449
nra,bench_egress_values_per_cycle_after_stall,32.38
nra,bench_pairs_per_cycle,30.12
nra,bench_pairs_per_cycle_after_release,29.35
nra,bench_short_lists_pairs_per_cycle,9.19
nra,bench_stall_drain_cycles,53
nra,bench_sustained_end_ns,1463
nra,bench_sustained_start_ns,47
nra,bench_virus_end_ns,4799
nra,bench_virus_pairs_per_cycle,30.76
nra,bench_virus_start_ns,47
nra,cell_area_um2,13220.7
nra,core_area_um2,296734
nra,die_area_um2,301592
nra,excepted_endpoints,162
nra,exceptions,15
nra,hold_slack_ns,0.015964
nra,max_delays_ns,10.889
nra,period_ns,0.889
nra,power_mw,375.82
nra,setup_slack_ns,0.00531
nra,synth_cells,39323
nra,timed_endpoints,160332
nra,wire_length_um,2.83856e+06
nra_lane,bench_cycles,5449
nra_lane,bench_egress_values_per_cycle_after_stall,32.38
nra_lane,bench_pairs_per_cycle,30.12
nra_lane,bench_pairs_per_cycle_after_release,29.35
nra_lane,bench_short_lists_pairs_per_cycle,9.19
nra_lane,bench_stall_drain_cycles,53
nra_lane,bench_sustained_end_ns,1463
nra_lane,bench_sustained_start_ns,47
nra_lane,bench_virus_end_ns,4799
nra_lane,bench_virus_pairs_per_cycle,30.76
nra_lane,bench_virus_start_ns,47
nra_lane,cell_area_um2,11720.2
nra_lane,core_area_um2,31372.1
nra_lane,die_area_um2,32170.1
nra_lane,excepted_endpoints,0
nra_lane,exceptions,5
nra_lane,hold_slack_ns,0.006301
nra_lane,period_ns,0.889
nra_lane,power_mw,69.2454
nra_lane,setup_slack_ns,0.032795
nra_lane,synth_cells,55764
nra_lane,timed_endpoints,120912
nra_lane,wire_length_um,668451
