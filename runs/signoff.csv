name,figure,value
nra_lane,bench_cycles,2696
nra_lane,bench_pairs_per_cycle,30.12
nra_lane,bench_pairs_per_cycle_after_stall,32.12
nra_lane,bench_short_lists_pairs_per_cycle,9.19
nra_lane,bench_sustained_end_ns,1463
nra_lane,bench_sustained_start_ns,47
nra_lane,bench_virus_end_ns,2352
nra_lane,bench_virus_pairs_per_cycle,30.85
nra_lane,bench_virus_start_ns,47
nra_lane,cell_area_um2,11429.5
nra_lane,core_area_um2,31372.1
nra_lane,die_area_um2,32170.1
nra_lane,excepted_endpoints,0
nra_lane,exceptions,5
nra_lane,hold_slack_ns,0.007543
nra_lane,period_ns,0.889
nra_lane,power_mw,71.559
nra_lane,setup_slack_ns,0.029123
nra_lane,synth_cells,55395
nra_lane,timed_endpoints,120746
nra_lane,wire_length_um,655258
