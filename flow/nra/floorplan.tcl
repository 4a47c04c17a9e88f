# Top floorplan

# Take the layout tool's own settings for the top, which the database keeps
source $::env(TOP_TOOL_SETTINGS)

# Swap in scan flops
source $::env(TOP_COMMON_DIR)/scan_swap.tcl

# Read the constraints again: the swap rebuilt the flops under their own names,
# and the exceptions that named them were dropped with the old instances
read_sdc $::env(TOP_SDC_FILE)

# Fences for global placement. They hold each unit by the pins or lanes it
# serves and are taken off again before legalization, so that later buffers
# and the clock tree stand where they are needed. An instance goes to the
# first fence whose patterns match it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set edge $::env(TOP_FENCE_EDGE)

source $::env(TOP_FLOW_DIR)/lane_row.tcl
set lanes [lane_row]
set lane_master [[ord::get_db] findMaster nra_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_bottom [lindex $lanes 0 1]
set band_top [expr {$lane_bottom - $::env(TOP_FENCE_GAP)}]
set lane_east [expr {[lindex $lanes 3 0] + $lane_width}]
set centre [expr {([lindex $lanes 0 0] + [lindex $lanes 3 0] + $lane_width) / 2}]

# Group the instances whose names match, inside the boxes given as
# {x0 y0 x1 y1} each
proc fence {name patterns boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "fence: $name holds $count cells in [join [lmap box $boxes { format {%.2f %.2f %.2f %.2f} {*}$box }] {, }]"
}

# Egress port registers at the egress pins
lassign $::env(TOP_EGRESS_PINS) pins_bottom pins_top
fence output $::env(TOP_FENCE_OUTPUT) [list [list [expr {$core_right - $edge - $::env(TOP_FENCE_OUTPUT_WIDTH)}] \
  $pins_bottom [expr {$core_right - $edge}] $pins_top]]

# Ingress parser, descriptor table and the dispatcher's credits at the west
# end, by the ingress pins
fence west $::env(TOP_FENCE_WEST) [list [list [expr {$core_left + $edge}] [expr {$core_bottom + $edge}] \
  [expr {$core_left + $edge + $::env(TOP_FENCE_WEST_WIDTH)}] $band_top]]

# Dispatcher's bus registers and BIST controller in the middle of the band
set half [expr {$::env(TOP_FENCE_CENTRE_WIDTH) / 2.0}]
fence centre $::env(TOP_FENCE_CENTRE) [list [list [expr {$centre - $half}] [expr {$core_bottom + $edge}] \
  [expr {$centre + $half}] $band_top]]

# Packer, queue and slot states: the band from the middle of lane 3 east, and
# the strip east of lane 3 by the egress pins
set lane3_middle [expr {[lindex $lanes 3 0] + $lane_width / 2}]
fence east $::env(TOP_FENCE_EAST) [list [list $lane3_middle [expr {$core_bottom + $edge}] [expr {$core_right - $edge}] $band_top] \
  [list [expr {$lane_east + $::env(TOP_FENCE_GAP)}] $band_top [expr {$core_right - $edge}] $core_top]]

# Bus and line stages in a strip under their own lane, below its pin channel
set stage_top [expr {$band_top - $::env(TOP_PIN_CHANNEL)}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_x [lindex $lanes $lane 0]
  fence stage$lane [list u_bus_stage$lane.* u_line_stage$lane.*] [list [list $lane_x \
    [expr {$stage_top - $::env(TOP_FENCE_STAGE_DEPTH)}] [expr {$lane_x + $lane_width}] $stage_top]]
}

# Keep placement out of the channel under the lanes' pins. The blockage is
# soft, since the rows' taps and end caps stand in it.
set channel [odb::dbBlockage_create $block [ord::microns_to_dbu [lindex $lanes 0 0]] \
  [ord::microns_to_dbu $stage_top] [ord::microns_to_dbu $lane_east] [ord::microns_to_dbu $lane_bottom]]
$channel setSoft
puts "floorplan: no cells under the lanes' pins from y = [format %.2f $stage_top] um"
