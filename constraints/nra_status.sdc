# BIST status crossing

# Done crosses into a two-flop synchronizer on tck. Bound it to one core
# period, well inside the synchronizer's tck cycle.
set bist_done [get_cells {u_bist.done*}]
set done_sync [get_cells {u_bist.u_done_sync.stage1*}]
set_max_delay -ignore_clock_latency $core_period -from $bist_done -to $done_sync
# The synchronizer takes done at any phase, so it has no hold relation.
set_false_path -hold -from $bist_done -to $done_sync

# The fail bits change only within a run and are held from done until the next
# start, through a core reset. The TAP captures them only once the synchronized
# done is 1, at least one tck period after done. Bound them to half a tck
# period, inside that wait.
set status_capture [get_cells {u_tap.dr_shift*}]
set_max_delay -ignore_clock_latency $test_budget -from [get_clocks clk] -to $status_capture
# The capture waits for the synchronized done, so the fail bits have no hold relation to tck.
set_false_path -hold -from [get_clocks clk] -to $status_capture
