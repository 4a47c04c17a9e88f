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

# Take up the old grid and build it again from the grid script
source $::env(PDN_TCL)
pdngen -ripup
pdngen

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

# M7 straps over each lane. The solver loads each lane pin at its centre, so
# a strap of each rail crosses every pin 0.34 um beside it, and more pairs
# follow on FLOW_LANE_STRAP_PITCH. Existing straps stay as they are, and a new
# strap that would come within the clearance of one is left out.
set pitch [expr {[info exists ::env(FLOW_LANE_STRAP_PITCH)] ? round($::env(FLOW_LANE_STRAP_PITCH) * 1000) : 0}]
if {$pitch > 0} {
  set width 544
  set offset 340
  set clearance 100
  set margin 1000
  set strap_layer [$tech findLayer M7]

  # Copy the cut arrays over a lane
  set masters [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M6 M7} || [dict exists $masters $bottom]} continue
        lassign [$box getViaXY] x y
        if {[in_lane $x $y $x $y]} { dict set masters $bottom $via }
      }
    }
  }
  if {[dict size $masters] != 2} { utl::error FLW 916 "no M6-M7 or M7-M8 cut array over a lane to copy" }

  # Existing M7 straps and each rail's M8 straps
  set taken {}
  set rails [dict create VDD {} VSS {}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M7"} { lappend taken [list [$box xMin] [$box xMax]] }
        if {$layer eq "M8"} { dict lappend rails $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }

  # Place a master's rectangle as the instance stands
  proc as_placed {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
      R0 { set box [list $x0 $y0 $x1 $y1] }
      MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
      MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
      R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
      default { utl::error FLW 917 "[$inst getName] stands in [$inst getOrient]" }
    }
    set outline [$inst getBBox]
    lassign $box a0 b0 a1 b1
    list [expr {$a0 + [$outline xMin]}] [expr {$b0 + [$outline yMin]}] [expr {$a1 + [$outline xMin]}] [expr {$b1 + [$outline yMin]}]
  }

  foreach inst $lanes {
    set outline [$inst getBBox]
    set low [expr {[$outline xMin] + $margin}]
    set high [expr {[$outline xMax] - $margin}]
    set centre [expr {([$outline xMin] + [$outline xMax]) / 2}]
    foreach name {VDD VSS} side {-1 1} {
      set net [$block findNet $name]
      set swire [odb::dbSWire_create $net ROUTED]

      # Rows of this rail's M6 pins
      set rows {}
      set first [$inst findITerm $name]
      foreach mpin [[$first getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
          lassign [as_placed $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          lappend rows [list $y0 $y1 $x0 $x1]
        }
      }
      set rows [lsort -integer -index 0 $rows]
      set m8 {}
      foreach box [dict get $rails $name] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $low && $x1 >= $high && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} { lappend m8 [list $y0 $y1] }
      }
      set bottom [expr {min([lindex $rows 0 0], [lindex [lsort -integer -index 0 $m8] 0 0])}]
      set top [expr {max([lindex $rows end 1], [lindex [lsort -integer -index 1 $m8] end 1])}]

      # Lay the straps outward from the centre
      set placed 0
      set landings 0
      for {set step 0} {$step * $pitch <= $high - $low} {incr step} {
        foreach direction {-1 1} {
          if {$step == 0 && $direction == 1} continue
          set x [expr {$centre + $side * $offset + $direction * $step * $pitch}]
          set x0 [expr {$x - $width / 2}]
          set x1 [expr {$x + $width / 2}]
          if {$x0 < $low || $x1 > $high} continue
          set clear 1
          foreach span $taken {
            if {$x1 + $clearance > [lindex $span 0] && $x0 - $clearance < [lindex $span 1]} { set clear 0; break }
          }
          if {!$clear} continue
          lappend taken [list $x0 $x1]
          odb::dbSBox_create $swire $strap_layer $x0 $bottom $x1 $top STRIPE
          foreach row $rows {
            lassign $row y0 y1 px0 px1
            if {$x0 < $px0 || $x1 > $px1} continue
            odb::dbSBox_create $swire [dict get $masters M6] $x [expr {($y0 + $y1) / 2}] STRIPE
            incr landings
          }
          foreach row $m8 {
            odb::dbSBox_create $swire [dict get $masters M7] $x [expr {([lindex $row 0] + [lindex $row 1]) / 2}] STRIPE
          }
          incr placed
        }
      }
      puts "grid: [$inst getName] $name $placed straps over the lane, $landings cut arrays onto its pins"
    }
  }
}

# M8 straps of one rail in the gaps between the M8 straps around the given
# macros, out to FLOW_M8_FILL_REACH um, where the rail's nearest bumps stand.
# They are 1.2 um wide, so that the wide-metal spacing of 1 um fits each gap.
if {[info exists ::env(FLOW_M8_FILL_INSTANCES)] && $::env(FLOW_M8_FILL_INSTANCES) ne ""} {
  set width 1200
  set spacing 1000
  set reach [expr {round($::env(FLOW_M8_FILL_REACH) * 1000)}]
  set net [$block findNet $::env(FLOW_M8_FILL_NET)]
  set core [$block getCoreArea]
  set m8 [$tech findLayer M8]

  # Copy the cut arrays of the M8 straps, with the rows that fit a narrower strap
  set masters [dict create]
  foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set bottom [[$via getBottomLayer] getName]
    set params [$via getViaParams]
    set box [$via getBBox]
    if {$bottom eq "M7" && [$box getDX] == 544 && [$box getDY] == 1600} {
      set enclosure [$params getYTopEnclosure]
    } elseif {$bottom eq "M8" && [$box getDX] == 1800 && [$box getDY] == 1600} {
      set enclosure [$params getYBottomEnclosure]
    } else {
      continue
    }
    set cut_pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    $params setNumCutRows [expr {($width - 2 * $enclosure + [$params getYCutSpacing]) / $cut_pitch}]
    set copy [odb::dbVia_create $block [$via getName]_narrow]
    $copy setViaParams $params
    dict set masters $bottom $copy
  }
  if {[dict size $masters] != 2} { utl::error FLW 918 "no M7-M8 or M8-M9 cut array of the M8 straps to copy" }

  foreach name $::env(FLOW_M8_FILL_INSTANCES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 919 "no instance $name" }
    set outline [$inst getBBox]
    set x0 [expr {max([$outline xMin] - $reach, [$core xMin])}]
    set x1 [expr {min([$outline xMax] + $reach, [$core xMax])}]
    set y0 [expr {max([$outline yMin] - $reach, [$core yMin])}]
    set y1 [expr {min([$outline yMax] + $reach, [$core yMax])}]

    # Supply straps that cross the area
    set rows {}
    set columns {M7 {} M9 {}}
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M8" && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
          }
          if {$layer in {M7 M9} && $supply eq $::env(FLOW_M8_FILL_NET) && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
            dict lappend columns $layer [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
          }
        }
      }
    }

    # Lay a strap in every gap wide enough, landing on the rail's straps
    set swire [odb::dbSWire_create $net ROUTED]
    set laid 0
    set landings 0
    set rows [lsort -integer -index 0 $rows]
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
      if {[lindex $upper 0] - [lindex $lower 1] < $width + 2 * $spacing} continue
      set y [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
      if {$y < $y0 || $y > $y1} continue
      set left [expr {max($x0, [lindex $lower 2], [lindex $upper 2])}]
      set right [expr {min($x1, [lindex $lower 3], [lindex $upper 3])}]
      odb::dbSBox_create $swire $m8 $left [expr {$y - $width / 2}] $right [expr {$y + $width / 2}] STRIPE
      foreach {layer bottom} {M7 M7 M9 M8} {
        foreach column [dict get $columns $layer] {
          lassign $column x low high
          if {$low > $y - $width / 2 || $high < $y + $width / 2 || $x < $left + 1000 || $x > $right - 1000} continue
          odb::dbSBox_create $swire [dict get $masters $bottom] $x $y STRIPE
          incr landings
        }
      }
      incr laid
    }
    puts "grid: $laid $::env(FLOW_M8_FILL_NET) M8 straps within [expr {$reach / 1000}] um of $name, $landings cut arrays onto M7 and M9"
  }
}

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
