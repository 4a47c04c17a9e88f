# Top power grid rebuilt on the routed layout

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_signal_layer [[$tech findLayer $::env(FLOW_TOP_SIGNAL_LAYER)] getRoutingLevel]

# List the supply wires and vias up to the signal layers' top, which the
# signal wires were routed around and which must come back unchanged
proc lower_supply_shapes {block top_level} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set top [[$via getTopLayer] getRoutingLevel]
          set layer [[$via getBottomLayer] getName]/via
        } else {
          set top [[$box getTechLayer] getRoutingLevel]
          set layer [[$box getTechLayer] getName]
        }
        if {$top > $top_level} continue
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set before [lower_supply_shapes $block $top_signal_layer]
puts "grid: [llength $before] supply shapes up to $::env(FLOW_TOP_SIGNAL_LAYER) before"

# Take up the old grid and build it again from the grid scripts
source $::env(PDN_TCL)
pdngen -ripup
pdngen
source $::env(POST_PDN_TCL)

# Lanes, the only place where the grid may change below the top straps
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOW_LANE_MASTER)} { lappend lanes $inst }
}
if {![llength $lanes]} { utl::error FLW 914 "no instance of $::env(FLOW_LANE_MASTER)" }
proc in_lane {x0 y0 x1 y1} {
  foreach inst $::lanes {
    set outline [$inst getBBox]
    if {$x0 >= [$outline xMin] && $y0 >= [$outline yMin] && $x1 <= [$outline xMax] && $y1 <= [$outline yMax]} {
      return 1
    }
  }
  return 0
}

# Prove that no signal wire or via reaches M7 over a lane
set signal_layer [$tech findLayer $::env(FLOW_TOP_SIGNAL_LAYER)]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {$signal_layer ni [list [$via getTopLayer] [$via getBottomLayer]]} continue
    } elseif {[$shape getTechLayer] ne $signal_layer} {
      continue
    }
    foreach inst $lanes {
      set outline [$inst getBBox]
      if {[$shape xMax] > [$outline xMin] && [$shape xMin] < [$outline xMax]
          && [$shape yMax] > [$outline yMin] && [$shape yMin] < [$outline yMax]} {
        incr crossing
        puts "grid: [$net getName] reaches $::env(FLOW_TOP_SIGNAL_LAYER) over [$inst getName] at [$shape xMin] [$shape yMin]"
      }
    }
  }
}
if {$crossing} { utl::error FLW 915 "$crossing signal shapes on $::env(FLOW_TOP_SIGNAL_LAYER) over the lanes" }
puts "grid: no signal shape on $::env(FLOW_TOP_SIGNAL_LAYER) over the lanes"

# Compare what lies below the new straps
set after [lower_supply_shapes $block $top_signal_layer]
puts "grid: [llength $after] supply shapes up to $::env(FLOW_TOP_SIGNAL_LAYER) after"
set old [dict create]
foreach shape $before { dict set old $shape 1 }
set new [dict create]
foreach shape $after { dict set new $shape 1 }
set lost [lmap shape $before { expr {[dict exists $new $shape] ? [continue] : $shape} }]
set added [lmap shape $after { expr {[dict exists $old $shape] ? [continue] : $shape} }]

# New M7 straps and M6-M7 cuts may lie wholly over a lane, where no signal
# runs. Any other new shape must pair with a gone one below.
set over_lanes 0
set added [lmap shape $added {
  lassign $shape net layer x0 y0 x1 y1
  if {$layer in {M7 M6/via} && [in_lane $x0 $y0 $x1 $y1]} { incr over_lanes; continue }
  set shape
}]
puts "grid: $over_lanes new supply shapes on M7 and M6-M7 cuts over the lanes"
# A strap may end elsewhere where the new straps above it end: pair each new
# shape with a gone one of its net and layer that holds it, or that it holds
# with each end moved by at most FLOW_GRID_GROWTH um. The router's checker in
# sign-off then judges the longer ends against the signal wires. Anything
# else, a shape that moved, went or grew further, fails.
set growth [expr {[info exists ::env(FLOW_GRID_GROWTH)] ? round($::env(FLOW_GRID_GROWTH) * 1000) : 0}]
set trimmed 0
set grown 0
set unpaired {}
foreach shape $added {
  lassign $shape net layer x0 y0 x1 y1
  set match -1
  set longer 0
  set index 0
  foreach old_shape $lost {
    lassign $old_shape old_net old_layer a0 b0 a1 b1
    if {$old_net eq $net && $old_layer eq $layer} {
      if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
        set match $index
        break
      }
      if {![string match */via $layer] && $x0 <= $a0 && $y0 <= $b0 && $x1 >= $a1 && $y1 >= $b1
          && $a0 - $x0 <= $growth && $b0 - $y0 <= $growth && $x1 - $a1 <= $growth && $y1 - $b1 <= $growth} {
        set match $index
        set longer 1
        break
      }
    }
    incr index
  }
  if {$match < 0} {
    lappend unpaired $shape
  } else {
    set lost [lreplace $lost $match $match]
    if {$longer} { incr grown } else { incr trimmed }
  }
}
puts "grid: $trimmed supply shapes trimmed and $grown lengthened below $::env(FLOW_TOP_SIGNAL_LAYER)"
if {[llength $lost] || [llength $unpaired]} {
  foreach shape [lrange $lost 0 9] { puts "grid: gone $shape" }
  foreach shape [lrange $unpaired 0 9] { puts "grid: new $shape" }
  write_db [file rootname $::env(FLOW_GRID_ODB)]-failed.odb
  utl::error FLW 913 "the rebuilt grid differs below its top straps: [llength $lost] shapes gone, [llength $unpaired] new"
}
puts "grid: the grid below $::env(FLOW_TOP_SIGNAL_LAYER) is unchanged but for [expr {$trimmed + $grown}] strap ends"

# Count the new straps and cuts above, by rail
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set count [dict create M8 0 M9 0 V7 0 V8 0]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "M7"} { dict incr count V7 }
        if {$bottom eq "M8"} { dict incr count V8 }
      } elseif {[[$box getTechLayer] getName] in {M8 M9}} {
        dict incr count [[$box getTechLayer] getName]
      }
    }
  }
  puts "grid: [$net getName] [dict get $count M9] M9 straps, [dict get $count M8] M8 straps, [dict get $count V8] M8-M9 and [dict get $count V7] M7-M8 via arrays"
}

write_db $::env(FLOW_GRID_ODB)
