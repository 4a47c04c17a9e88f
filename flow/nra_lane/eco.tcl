# Lane routing ECO

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set reports $::env(FLOW_ECO_REPORTS)

# Route on the layers of the flow, with the platform's adjustment
proc layer_name {level} {
  [[ord::get_db_tech] findRoutingLayer $level] getName
}
set signal_layers [layer_name [$block getMinRoutingLayer]]-[layer_name [$block getMaxRoutingLayer]]
set clock_layers [layer_name [$block getMinLayerForClock]]-[layer_name [$block getMaxLayerForClock]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Run the router's check on the die or on one box
proc route_markers {name {box {}}} {
  set options [list -output_file $::reports/$name.rpt -marker_name $name]
  if {$box ne {}} {
    lappend options -box $box
  }
  drt::check_drc {*}$options
  set category [[ord::get_db_block] findMarkerCategory $name]
  if {$category eq "NULL"} {
    return {}
  }
  return [$category getAllMarkers]
}

# Pick the nets or instances that a marker names
proc marker_sources {marker type} {
  lmap source [$marker getSources] {
    if {[$source getTypeName] ne $type} continue
    set source
  }
}

proc is_signal {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

# Collect the nets that the check names
set markers [route_markers eco_before]
puts "eco: [llength $markers] router violations before"
set touched [dict create]
set nudges [dict create]
foreach marker $markers {
  set box [$marker getBBox]
  puts "eco:   [[$marker getCategory] getName] on [[$marker getTechLayer] getName] at\
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]:\
    [lmap source [$marker getSources] { $source getName }]"
  foreach net [marker_sources $marker dbNet] {
    if {[is_signal $net]} {
      dict set touched [$net getName] $net
    }
  }

  # A pin of one SRAM that lies within the wide-metal spacing of another SRAM
  # stacked flush against it breaks the rule with any wire on it, so no reroute
  # clears it. Move the marker's SRAM away instead, by that spacing rounded up
  # to whole tracks of the marker's layer, so that its pins stay on track.
  set pitch [[$marker getTechLayer] getPitch]
  foreach inst [marker_sources $marker dbInst] {
    if {![[$inst getMaster] isBlock]} continue
    set own [$inst getBBox]
    set gap 0
    foreach obstruction [[$inst getMaster] getObstructions] {
      set width [expr {min([$obstruction getDX], [$obstruction getDY])}]
      set length [expr {max([$obstruction getDX], [$obstruction getDY])}]
      set gap [expr {max($gap, [[$obstruction getTechLayer] getSpacing $width $length])}]
    }
    set gap [expr {int(ceil(double($gap) / $pitch)) * $pitch}]
    foreach net [marker_sources $marker dbNet] {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ![[[$iterm getInst] getMaster] isBlock]} continue
        set other [[$iterm getInst] getBBox]
        if {[$other xMin] >= [$own xMax] || [$other xMax] <= [$own xMin]} continue
        if {[$other yMin] == [$own yMax]} {
          dict set nudges [$inst getName] [expr {-$gap}]
        } elseif {[$other yMax] == [$own yMin]} {
          dict set nudges [$inst getName] $gap
        }
      }
    }
  }
}

# Pass a clean layout on unchanged
if {[llength $markers] == 0} {
  puts "eco: nothing to reroute"
  write_db $::env(FLOW_ECO_ODB)
  exit
}

# Follow the edits in the global router
global_route -start_incremental

# Move an SRAM and the supply vias on its pins; its straps stretch to follow
proc move_macro {inst dy} {
  set old [$inst getBBox]
  set x_min [$old xMin]
  set x_max [$old xMax]
  set y_min [$old yMin]
  set y_max [$old yMax]
  # Free the SRAM for the move, because odb refuses to move a FIRM instance.
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $dy}]
  $inst setPlacementStatus $status

  set pin_layers {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]

  set supplies {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![is_signal $net]} {
      lappend supplies $net
    }
  }

  set vias 0
  set straps 0
  foreach net [lsort -unique $supplies] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] via_x via_y
          if {$via_x < $x_min || $via_x > $x_max || $via_y < $y_min || $via_y > $y_max} continue
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getBottomLayer] getName] ni $pin_layers} continue
          odb::dbSBox_create $swire $via $via_x [expr {$via_y + $dy}] [$sbox getWireShapeType]
          odb::dbSBox_destroy $sbox
          incr vias
        } else {
          if {[[$sbox getTechLayer] getName] in $pin_layers} continue
          if {[$sbox xMin] < $x_min || [$sbox xMax] > $x_max || [$sbox yMin] < $y_min || [$sbox yMax] > $y_max} continue
          odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] + min($dy, 0)}] \
            [$sbox xMax] [expr {[$sbox yMax] + max($dy, 0)}] [$sbox getWireShapeType] \
            [$sbox getDirection] [$sbox getWidth]
          odb::dbSBox_destroy $sbox
          incr straps
        }
      }
    }
  }
  puts "eco: moved [$inst getName] by [ord::dbu_to_microns $dy] um, with $vias supply vias and $straps straps"
}

# Move the SRAMs, then take every net on them and every wire they now crowd
set crowd [ord::microns_to_dbu 1.0]
dict for {name dy} $nudges {
  set inst [$block findInst $name]
  move_macro $inst $dy
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set touched [$net getName] $net
    }
  }
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $crowd}] [expr {[$box yMin] - $crowd}] \
    [expr {[$box xMax] + $crowd}] [expr {[$box yMax] + $crowd}]]
  foreach marker [route_markers eco_moved_[string map {. _} $name] $area] {
    foreach net [marker_sources $marker dbNet] {
      if {[is_signal $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

# Rip up and reroute
puts "eco: rerouting [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check again, for wires left out too
set open [llength [lsearch -all [lmap net [dict values $touched] { $net getWire }] NULL]]
set markers [route_markers eco_after]
puts "eco: [llength $markers] router violations after, $open rerouted nets without wire"
if {$open > 0} {
  write_db [file rootname $::env(FLOW_ECO_ODB)]-failed.odb
  utl::error FLW 911 "$open of the rerouted nets have no wire"
}
if {[llength $markers] > 0} {
  write_db [file rootname $::env(FLOW_ECO_ODB)]-failed.odb
  utl::error FLW 910 "the ECO left [llength $markers] router violations, see $reports/eco_after.rpt"
}
write_db $::env(FLOW_ECO_ODB)
