# Top clock trunk and H

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# The hook runs inside a procedure: what the procedures below share is global
set ::trunk_origin [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]]
set ::trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set ::trunk_nets {}

proc centre {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a point on the site grid, driven by a net, driving a new
# net of its own name
proc clock_buffer {master name x y input} {
  lassign $::trunk_origin left bottom
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$left + round(($x - $left) / 0.054) * 0.054}]
  set y [expr {$bottom + round(($y - $bottom) / 0.27) * 0.27}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # Verilog keeps nets and cells in one name space
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Trunk buffers along a path of corners from a net, evenly spaced at most
# TOP_TRUNK_SPACING apart, the last one at the path's end
proc buffer_path {name corners input} {
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {max(1, int(ceil($length / $::env(TOP_TRUNK_SPACING) - 1e-6)))}]
  set step [expr {$length / $stages}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set left [expr {$stage * $step}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from xa ya
      lassign $to xb yb
      set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$left <= $leg + 1e-6} {
        set share [expr {$leg > 0 ? $left / $leg : 0}]
        set x [expr {$xa + $share * ($xb - $xa)}]
        set y [expr {$ya + $share * ($yb - $ya)}]
        break
      }
      set left [expr {$left - $leg}]
    }
    set net [clock_buffer $::trunk_master ${name}_$stage $x $y $net]
    lappend ::trunk_nets $net
    puts [format "trunk: %-18s at %7.2f %7.2f" ${name}_$stage $x $y]
  }
  return $net
}

# Find the clock mux as the one cell that reads the clk port
set clk_net [[$block findBTerm clk] getNet]
set mux_cells {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $mux_cells [$iterm getInst]] < 0} {
    lappend mux_cells [$iterm getInst]
  }
}
if {[llength $mux_cells] != 1} {
  utl::error FLW 921 "trunk: clk drives [llength $mux_cells] cells, not only the clock mux"
}
set mux [lindex $mux_cells 0]
set root [[$mux findITerm Y] getNet]

# Hang the TAP's registers behind a buffer of their own, so that the tree
# builder gives tck a tree without passing the mux's input
set tck_net [[$block findBTerm tck] getNet]
set tap_pins {}
foreach iterm [$tck_net getITerms] {
  if {[$iterm getInst] ne $mux} {
    lappend tap_pins $iterm
  }
}
set tap_x 0
set tap_y 0
foreach iterm $tap_pins {
  lassign [centre [[$iterm getInst] getBBox]] x y
  set tap_x [expr {$tap_x + $x / [llength $tap_pins]}]
  set tap_y [expr {$tap_y + $y / [llength $tap_pins]}]
}
set tck_tap [clock_buffer [$db findMaster $::env(TOP_TAP_BUFFER)] tck_tap $tap_x $tap_y $tck_net]
foreach iterm $tap_pins {
  $iterm disconnect
  $iterm connect $tck_tap
}
puts "trunk: [llength $tap_pins] tck loads behind tck_tap"

# Move the mux and its select inverter to the clock pin at the southwest corner
lassign [centre [[$block findBTerm clk] getBBox]] clk_x clk_y
lassign $::trunk_origin core_left core_bottom
set mux_x [expr {max($clk_x, $core_left + 1.0)}]
set mux_y [expr {$core_bottom + 0.27}]
$mux setLocation [ord::microns_to_dbu $mux_x] [ord::microns_to_dbu $mux_y]
$mux setPlacementStatus PLACED
set select [[[$mux findITerm A2] getNet] getITerms]
foreach iterm $select {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setLocation [ord::microns_to_dbu [expr {$mux_x + 2.0}]] [ord::microns_to_dbu $mux_y]
    [$iterm getInst] setPlacementStatus PLACED
  }
}

# Take every sink off the mux's net before the trunk is hung on it. The SRAMs'
# clock pins get branches of their own below, so that the tree builder does
# not put them on a tree of their own ahead of the registers.
set sinks {}
set srams {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "nra_lane"} {
    lappend srams $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# Lane clock pins, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nra_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap pair [lsort -index 0 $lanes] { lindex $pair 1 }]
set lane_x [lmap inst $lanes { lindex [centre [[$inst findITerm clk] getBBox]] 0 }]
lassign $lane_x x0 x1 x2 x3
set h_x [expr {($x1 + $x2) / 2}]
set h_y [expr {[lindex [centre [[[lindex $lanes 0] findITerm clk] getBBox]] 1] - $::env(TOP_H_DROP)}]
set trunk_y $::env(TOP_TRUNK_Y)

# Drive the trunk from a buffer beside the mux, so that the mux's weak output
# sees one short wire
set trunk_root [clock_buffer $::trunk_master clock_root [expr {$mux_x + 3.0}] $mux_y $root]
lappend ::trunk_nets $trunk_root

# Run the trunk north from the mux, east along the band to its middle and
# north again to the middle of the H
set corner [buffer_path clock_trunk [list [list $mux_x $mux_y] [list $mux_x $trunk_y] [list $h_x $trunk_y]] $trunk_root]
set h_centre [buffer_path clock_rise [list [list $h_x $trunk_y] [list $h_x $h_y]] $corner]

# Each arm of the H feeds two lanes from its middle
set arms {}
foreach side {west east} arm_x [list [expr {($x0 + $x1) / 2}] [expr {($x2 + $x3) / 2}]] {
  lappend arms [buffer_path clock_arm_$side [list [list $h_x $h_y] [list $arm_x $h_y]] $h_centre]
}

# Stand each clock gate at the middle of its registers, so that the tree
# behind it starts from there
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  set x 0
  set y 0
  foreach load $loads {
    lassign [centre [$load getBBox]] load_x load_y
    set x [expr {$x + $load_x / [llength $loads]}]
    set y [expr {$y + $load_y / [llength $loads]}]
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# Sort the top's sinks: those east of the gap between lanes 2 and 3 go to the
# east cluster, which the trunk feeds along the band, the others to the
# nearest lane. Clock gates and registers go on taps of their own, so that the
# ungated branches can be delayed to the gated ones.
set east_edge [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2}]
set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "nra_lane"} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {$x > $east_edge} {
    set place east
  } else {
    set place 0
    foreach lane {1 2 3} {
      if {abs($x - [lindex $lane_x $lane]) < abs($x - [lindex $lane_x $place])} {
        set place $lane
      }
    }
  }
  set kind [expr {[string match ICG* $master] ? "gate" : "register"}]
  dict lappend groups $place/$kind [list $iterm $x $y]
}

# Under each lane, one buffer drives the lane's clock pin and two taps drive
# the top's sinks nearest that lane, so that all three start from one point
set tap_master [$db findMaster $::env(TOP_TAP_BUFFER)]
set tap_nets {}
set feeds {}
foreach lane {0 1 2 3} x $lane_x {
  set arm [lindex $arms [expr {$lane / 2}]]
  lappend feeds [list $arm $x $h_y]
  set leaf [clock_buffer $::trunk_master clock_lane_$lane $x $h_y $arm]
  lappend ::trunk_nets $leaf
  [[lindex $lanes $lane] findITerm clk] connect $leaf
  foreach kind {gate register} row {2 4} {
    if {[dict exists $groups $lane/$kind]} {
      set tap [clock_buffer $tap_master clock_tap_${lane}_$kind $x [expr {$h_y - $row * 0.27}] $arm]
      foreach sink [dict get $groups $lane/$kind] {
        [lindex $sink 0] connect $tap
      }
      lappend tap_nets $tap
      puts "trunk: clock_tap_${lane}_$kind drives [llength [dict get $groups $lane/$kind]] sinks"
    }
  }
}

# The east cluster gets a branch of its own, on along the band from the foot
# of the H to the cluster's middle, about as far from the clock pin as lane 3
set east_sinks [concat [expr {[dict exists $groups east/gate] ? [dict get $groups east/gate] : {}}] \
  [expr {[dict exists $groups east/register] ? [dict get $groups east/register] : {}}]]
if {[llength $east_sinks] > 0} {
  set east_x 0
  set east_y 0
  foreach sink $east_sinks {
    set east_x [expr {$east_x + [lindex $sink 1] / [llength $east_sinks]}]
    set east_y [expr {$east_y + [lindex $sink 2] / [llength $east_sinks]}]
  }
  set east [buffer_path clock_east [list [list $h_x $trunk_y] [list $east_x $trunk_y] [list $east_x $east_y]] $corner]
  lappend feeds [list $east $east_x $east_y]
  foreach kind {gate register} row {2 4} {
    if {[dict exists $groups east/$kind]} {
      set tap [clock_buffer $tap_master clock_tap_east_$kind $east_x [expr {$east_y - $row * 0.27}] $east]
      foreach sink [dict get $groups east/$kind] {
        [lindex $sink 0] connect $tap
      }
      lappend tap_nets $tap
      puts "trunk: clock_tap_east_$kind drives [llength [dict get $groups east/$kind]] sinks"
    }
  }
}

# Each SRAM's clock pin gets a buffer of its own beside it, driven from a
# buffer at the nearest point that feeds taps. That buffer is shared by the
# SRAMs it serves, so that the taps' feed sees one more load only. The SRAMs
# are later delayed with the trees below the taps.
set sram_roots {}
foreach iterm $srams {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set best {}
  foreach feed $feeds {
    set distance [expr {abs([lindex $feed 1] - $pin_x) + abs([lindex $feed 2] - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$feed]
    }
  }
  lassign $best distance feed feed_x feed_y
  if {![dict exists $sram_roots [$feed getName]]} {
    set sram_root [clock_buffer $::trunk_master clock_sram_root_[dict size $sram_roots] $feed_x [expr {$feed_y - 6 * 0.27}] $feed]
    lappend ::trunk_nets $sram_root
    dict set sram_roots [$feed getName] $sram_root
  }
  set name clock_sram_[[$iterm getInst] getName]
  set net [clock_buffer $tap_master [string map {. _} $name] $pin_x $pin_y [dict get $sram_roots [$feed getName]]]
  $iterm connect $net
  puts [format "trunk: %s clock from %s, %.1f um away" [[$iterm getInst] getName] [$feed getName] $distance]
}

# Route the trunk and the H at double width and spacing
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder works only below the taps, the TAP's buffer and the clock gates
set tree_nets [lmap net [concat $tap_nets [list $tck_tap]] { $net getName }]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) \
  -max_skew $::env(TOP_TREE_SKEW) -max_slew $::env(TOP_TREE_SLEW) -sink_clustering_size $::env(TOP_TREE_CLUSTER)]
puts "trunk: the tree builder takes [llength $tree_nets] nets"
