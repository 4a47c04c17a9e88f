# Hold of the BIST start crossing in the test modes

source [file join [file dirname [info script]] flat_design.tcl]

# In shift and capture tck clocks both ends, so time the hold that the
# constraints declare false as one clock.
set start_bit [get_cells -hierarchical {u_tap.start_bit*}]
set start_sync [get_cells -hierarchical {u_bist.u_start_sync.stage1*}]
if {[llength $start_bit] != 1 || [llength $start_sync] != 1} {
  flat_fail "start bit or its synchronizer not found"
}
unset_path_exceptions -hold -from $start_bit -to $start_sync

# Read the hold slack of that path
set paths [find_timing_paths -path_delay min -from $start_bit -to $start_sync]
if {![llength $paths]} {
  flat_fail "no hold path from the start bit to its synchronizer"
}
set slack [get_property [lindex $paths 0] slack]
if {![string is double -strict $slack]} {
  flat_fail "no hold slack could be read"
}
report_checks -path_delay min -from $start_bit -to $start_sync -digits 1

set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
puts [format "%s: start bit to its synchronizer at %s, hold %.1f ps without the exception" $verdict $flat_corner $slack]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
