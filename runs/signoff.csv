name,figure,value
nra,bench_cycles,5449
nra,bench_pairs_per_cycle,30.12
nra,bench_pairs_per_cycle_after_stall,32.12
nra,bench_short_lists_pairs_per_cycle,9.19
nra,bench_sustained_end_ns,1463
nra,bench_sustained_start_ns,47
nra,bench_virus_end_ns,4799
nra,bench_virus_pairs_per_cycle,30.76
nra,bench_virus_start_ns,47
nra,cell_area_um2,13057.1
nra,core_area_um2,296734
nra,die_area_um2,301592
nra,excepted_endpoints,162
nra,exceptions,15
nra,hold_slack_ns,0.012619
nra,max_delays_ns,10.889
nra,period_ns,0.889
nra,power_mw,372.889
nra,setup_slack_ns,0.006528
nra,synth_cells,39816
nra,timed_endpoints,160332
nra,wire_length_um,2.8445e+06
nra_lane,bench_cycles,5449
nra_lane,bench_pairs_per_cycle,30.12
nra_lane,bench_pairs_per_cycle_after_stall,32.12
nra_lane,bench_short_lists_pairs_per_cycle,9.19
nra_lane,bench_sustained_end_ns,1463
nra_lane,bench_sustained_start_ns,47
nra_lane,bench_virus_end_ns,4799
nra_lane,bench_virus_pairs_per_cycle,30.76
nra_lane,bench_virus_start_ns,47
nra_lane,cell_area_um2,11429.5
nra_lane,core_area_um2,31372.1
nra_lane,die_area_um2,32170.1
nra_lane,excepted_endpoints,0
nra_lane,exceptions,5
nra_lane,hold_slack_ns,0.007543
nra_lane,period_ns,0.889
nra_lane,power_mw,68.8757
nra_lane,setup_slack_ns,0.029123
nra_lane,synth_cells,55395
nra_lane,timed_endpoints,120746
nra_lane,wire_length_um,655258
