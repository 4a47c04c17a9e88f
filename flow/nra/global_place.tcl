# Top after global placement

set block [ord::get_db_block]

# Take the fences off before repair and legalization
foreach region [$block getRegions] {
  puts "place: fence [$region getName] taken off"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Split the late ports' branches to the clock-gate enables
source $::env(TOP_FLOW_DIR)/port_split.tcl

# Free the test input trees' buffers for sizing
set freed 0
foreach inst [$block getInsts] {
  foreach port $::env(TOP_TEST_TREE_PORTS) {
    if {[string match ${port}_tree_* [$inst getName]]} {
      $inst setDoNotTouch 0
      incr freed
    }
  }
}
puts "place: $freed buffers of the test input trees free for sizing"

# Keep the long nets on the upper layers
source $::env(TOP_TOOL_LONG_NETS)
