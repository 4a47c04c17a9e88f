# BIST start crossing

# The start bit is updated on the falling edge of tck in Update-DR and crosses
# into a two-flop synchronizer on the core clock. Bound it to one core period
# so that the bit reaches the first stage within a cycle, in every mode.
set start_bit [get_cells {u_tap.start_bit*}]
set start_sync [get_cells {u_bist.u_start_sync.stage1*}]
set_max_delay -ignore_clock_latency 889 -from $start_bit -to $start_sync
# The synchronizer takes the bit at any phase, so it has no hold relation.
set_false_path -hold -from $start_bit -to $start_sync
