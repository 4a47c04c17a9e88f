# Top timing ECO: last fixes on the routed layout

# Load each corner, the routed top, and the constraints and extracted wires of
# a sign-off run on it. That run writes its constraints in ns.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_ODB)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(FLOW_SDC)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(FLOW_SPEF_$corner)
}
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set reports $::env(FLOW_ECO_REPORTS)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Note each cell's master and place, to find the nets that the edits touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}

remove_fillers
global_route -start_incremental

# Setup misses from an input port whose path runs far past both its ends.
# The placer can put the gates of a port's late branch beside the logic of its
# other branch: m_axis_tready's path to the egress clock gates, both at the
# east edge, ran 175 um west to the port buffer by the gathers and back. Each
# such branch is taken from the port's repeaters where they still lie near the
# port, its gates go beside the first cell after the detour, and the pair of
# inverters that carried it back is bypassed. Only a branch whose gates drive
# nothing else, whose side inputs keep the given slack, and whose repeaters
# on the way back are an even number of inverters, is moved.
set detour_reach [expr {int($::env(FLOW_DETOUR_REACH) * 1000)}]
set detour_side_slack $::env(FLOW_DETOUR_SIDE_SLACK)
proc repeater {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}
proc inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
}
proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}
set detours 0
set detour_done [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set bterm [$block findBTerm $start_name]
  if {$bterm eq "NULL" || [dict exists $detour_done $start_name]} continue
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  set end_inst [[sta::sta_to_db_pin $end] getInst]

  # The path's cells in order, each with the pin that the path enters it by
  set cells {}
  set entries {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {$inst eq $end_inst} break
    if {![llength $cells] || [lindex $cells end] ne $inst} {
      lappend cells $inst
      lappend entries $iterm
    }
  }

  # The box of the two ends, widened by the reach
  set pbox [[lindex [$bterm getBPins] 0] getBBox]
  lassign [inst_xy $end_inst] ex ey
  set sx [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
  set sy [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
  set x0 [expr {min($sx, $ex) - $detour_reach}]
  set x1 [expr {max($sx, $ex) + $detour_reach}]
  set y0 [expr {min($sy, $ey) - $detour_reach}]
  set y1 [expr {max($sy, $ey) + $detour_reach}]
  set outside {}
  foreach inst $cells {
    lassign [inst_xy $inst] x y
    lappend outside [expr {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1}]
  }
  set first [lsearch $outside 1]
  set last [lsearch -all $outside 1]
  set last [lindex $last end]
  if {$first < 1 || $last >= [llength $cells] - 1} continue
  if {[lsearch [lrange $outside $first $last] 0] >= 0} continue

  # Detour: repeaters, then gates, then repeaters back
  set detour [lrange $cells $first $last]
  set gates {}
  set back {}
  set before_gates {}
  foreach inst $detour {
    if {[repeater $inst]} {
      if {[llength $gates]} { lappend back $inst } else { lappend before_gates $inst }
    } else {
      if {[llength $back]} { set gates {}; break }
      lappend gates $inst
    }
  }
  set why ""
  if {![llength $gates]} { set why "no gate on the detour" }
  set inverted 0
  foreach inst $back {
    if {[inverter $inst]} { incr inverted }
    if {[llength [sinks [out_net $inst]]] != 1} { set why "a repeater on the way back drives more" }
  }
  if {$inverted % 2} { set why "an odd number of inverters on the way back" }
  foreach inst $gates {
    if {[llength [sinks [out_net $inst]]] != 1} { set why "[$inst getName] drives more than the path" }
  }
  # The tap: the last cell near the port, as many inversions before the
  # first gate as the repeaters between
  set tap [lindex $cells [expr {$first - 1}]]
  set flips 0
  foreach inst $before_gates {
    if {[inverter $inst]} { incr flips }
  }
  if {$flips % 2} {
    # one repeater nearer the port inverts once more
    if {$first >= 2 && [inverter $tap] && [repeater [lindex $cells [expr {$first - 2}]]]} {
      set tap [lindex $cells [expr {$first - 2}]]
    } else {
      set why "no tap near the port of the right sense"
    }
  }
  if {![repeater $tap]} { set why "the cell before the detour is no repeater" }
  # Side inputs keep their slack
  set gate_entries [lrange $entries [expr {$first + [llength $before_gates]}] [expr {$first + [llength $before_gates] + [llength $gates] - 1}]]
  foreach inst $gates entry $gate_entries {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || $iterm eq $entry} continue
      set side [find_timing_paths -through [sta_pin $iterm] -path_delay max]
      if {[llength $side] && [get_property $side slack] < $detour_side_slack} {
        set why "side input [$inst getName]/[[$iterm getMTerm] getName] has [get_property $side slack] ns"
      }
    }
  }
  if {$why ne ""} {
    puts [format "eco: detour on %s to %s left: %s" $start_name $end_name $why]
    continue
  }

  # Rewire: the first gate from the tap, the gates beside the cell after the
  # detour, the repeaters on the way back bypassed
  set tap_net [out_net $tap]
  set entry [lindex $gate_entries 0]
  touch [$entry getNet]
  $entry disconnect
  $entry connect $tap_net
  touch $tap_net
  lassign [[lindex $cells [expr {$last + 1}]] getLocation] nx ny
  foreach inst $gates {
    $inst setLocation $nx $ny
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  set next_entry [lindex $entries [expr {$last + 1}]]
  set gate_out [out_net [lindex $gates end]]
  if {[llength $back]} {
    touch [$next_entry getNet]
    $next_entry disconnect
    $next_entry connect $gate_out
    set emptied {}
    foreach inst $back {
      lappend emptied [out_net $inst]
      odb::dbInst_destroy $inst
    }
    foreach net $emptied {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
  touch $gate_out
  dict set detour_done $start_name 1
  incr detours
  puts [format "eco: detour on %s to %s: %d gates to %.1f %.1f from %s, %d repeaters bypassed" \
    $start_name $end_name [llength $gates] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}] [$tap getName] [llength $back]]
}
puts "eco: $detours detours taken out"


# Slews that sign-off reads over the limit on its extracted wires: the
# test_mode net to the gathers' clock gates and a few long nets came out a
# few ps over 320 ps in the rebuilt top, where the earlier rounds' own
# estimates saw none. Only nets within the margin of the limit are touched.
set slew_before [dict create]
foreach inst [$block getInsts] {
  dict set slew_before [$inst getName] 1
}
# The functional constraints hold the test inputs by case analysis, and the
# repair passed over the nets they drive (the test_mode net to the gathers'
# clock gates stayed at 0.323 ns), while sign-off judges their slew: lift
# it for the repair.
set held_ports [get_ports -quiet {test_mode scan_en}]
unset_case_analysis $held_ports
repair_design -slew_margin $::env(FLOW_SLEW_MARGIN) -cap_margin 0
set_case_analysis 0 $held_ports
set slew_new 0
foreach inst [$block getInsts] {
  if {![dict exists $slew_before [$inst getName]]} {
    incr slew_new
  }
}
puts "eco: slew repair added $slew_new cells"

# Setup within the margin on the sign-off run's wires: the rebuilt top left
# -1.3 ps on the port's other branch, through a weak inverter by the gathers.
repair_timing -setup -setup_margin $::env(FLOW_SETUP_REPAIR_MARGIN) -skip_pin_swap
report_worst_slack -max -digits 4

# Take out hold buffers strung right before the end of a path within the
# setup margin, until the path has the margin at the slow corner or hold
# would drop below its own margin at some corner. Earlier rounds timed the
# stream ports with the max input delays read as ps, so their hold repair
# padded paths whose setup had no such slack. The setup margin covers the
# flat timing's input reference, the mean arrival over every register with
# the lanes' included, which lies about 7 ps after this timer's at SS.
set setup_margin $::env(FLOW_SETUP_MARGIN)
set hold_margin $::env(FLOW_HOLD_MARGIN)
set removed {}
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $setup_margin] {
  set end [get_property $path endpoint]
  set chain {}
  set pin $end
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {![llength $driver] || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} break
    set inst [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $inst]]} break
    lappend chain $inst
    set pin [get_pins -of_objects $inst -filter "direction==input"]
  }
  if {![llength $chain]} continue

  # Each buffer's delay on the shortest path at each corner. Every path to
  # the end runs through the chain.
  set holds {}
  set delays [dict create]
  foreach corner {slow typical fast} {
    set shortest [find_timing_paths -to $end -path_delay min -corner $corner]
    lappend holds [get_property $shortest slack]
    set arrivals [dict create]
    foreach point [get_property $shortest points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    foreach inst $chain {
      set in [get_full_name [get_pins -of_objects $inst -filter "direction==input"]]
      set out [get_full_name [get_pins -of_objects $inst -filter "direction==output"]]
      dict lappend delays [get_full_name $inst] [expr {[dict get $arrivals $out] - [dict get $arrivals $in]}]
    }
  }

  # Take out buffers, nearest the end first, while every corner keeps the margin
  set setup [get_property $path slack]
  set taken {0.0 0.0 0.0}
  set count 0
  foreach inst $chain {
    if {$setup + [lindex $taken 0] >= $setup_margin} break
    set name [get_full_name $inst]
    set after [lmap sum $taken delay [dict get $delays $name] {expr {$sum + $delay}}]
    set fits 1
    foreach hold $holds sum $after {
      if {$hold - $sum < $hold_margin} {
        set fits 0
      }
    }
    if {!$fits} continue
    set taken $after
    lappend removed $name
    incr count
  }
  puts [format "eco: %s: setup %.4f, hold %s ns at the three corners; %d of %d hold buffers out, %s ns" \
    [get_full_name $end] [get_property $path slack] [lmap hold $holds {format %.4f $hold}] \
    $count [llength $chain] [lmap sum $taken {format %.4f $sum}]]
  if {$count} {
    lappend ends $end
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}

# Take the wires off the nets from each end back to its first gate
foreach end $ends {
  set pin $end
  while {1} {
    set net [get_nets -of_objects $pin]
    touch [sta::sta_to_db_net $net]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {![llength $driver] || ![string match hold* [get_full_name [get_cells -of_objects $driver]]]} break
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
  }
}
puts "eco: [llength $removed] hold buffers taken out: $removed"

# Delay the clock of a gated branch whose stream port registers lie far
# before the mean of all port registers. The tree builder balanced the
# egress gate of tuser, tid and tdest coarsely: its registers came 58 ps
# before the mean at SS, where sign-off allows 44 ps of port skew. Buffers go
# in series between the gate and its branch, so the gate's enable timing is
# unchanged. They bring the registers just inside FLOW_PORT_EARLY of the mean
# and no further, because the flat timing counts the output budget from the
# mean of every register, the lanes' included, which lies earlier.
proc clocked {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}
proc single_input {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return [expr {$count == 1}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Find the registers that take or drive the ports of a pattern through
# buffers alone
proc find_port_registers {block pattern} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set front [list $net]
      while {[llength $front]} {
        set next {}
        foreach front_net $front {
          foreach iterm [$front_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clocked $inst]} {
              dict set registers [$inst getName] $inst
            } elseif {[single_input $inst] && [output_net $inst] ne "NULL"} {
              lappend next [output_net $inst]
            }
          }
        }
        set front $next
      }
    } else {
      set driver [net_driver $net]
      while {$driver ne "NULL" && ![clocked $driver] && [single_input $driver]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [net_driver [$iterm getNet]]
          }
        }
      }
      if {$driver ne "NULL" && [clocked $driver]} {
        dict set registers [$driver getName] $driver
      }
    }
  }
  return $registers
}
set port_registers [find_port_registers $block {[sm]_axis_*}]
set arrivals [dict create]
set total 0.0
dict for {name inst} $port_registers {
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  dict set arrivals $name $arrival
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [dict size $arrivals]}]
puts [format "eco: %d stream port registers, mean clock arrival %.4f ns" [dict size $arrivals] $mean]

# Group the early ones by the clock gate above them
set port_early $::env(FLOW_PORT_EARLY)
set gates [dict create]
dict for {name arrival} $arrivals {
  if {$arrival > $mean - $port_early} continue
  set net [[[dict get $port_registers $name] findITerm CLK] getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && ![string match ICG* [[$driver getMaster] getName]] && [single_input $driver]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
    puts [format "eco: %s at %.4f ns is early but behind no clock gate" $name $arrival]
    continue
  }
  dict lappend gates [$driver getName] $arrival
}

# Put buffers in series behind each such gate
set step $::env(FLOW_CLOCK_DELAY_STEP)
set master [[ord::get_db] findMaster $::env(FLOW_CLOCK_DELAY_BUFFER)]
set delayed 0
dict for {gate_name gate_arrivals} $gates {
  set gate [$block findInst $gate_name]
  set branch [output_net $gate]
  set deficit [expr {$mean - [tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
  set count [expr {max(1, int(ceil(($deficit - $port_early) / $step)))}]
  set loads {}
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set location [$gate getLocation]
  set net $branch
  for {set k 1} {$k <= $count} {incr k} {
    incr delayed
    set name clock_delay_$delayed
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    if {[$branch getNonDefaultRule] ne "NULL"} {
      $out setNonDefaultRule [$branch getNonDefaultRule]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    touch $net
    touch $out
    set net $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "eco: %d buffers behind %s, whose %d early port registers lie %.1f ps before the mean" \
    $count $gate_name [llength $gate_arrivals] [expr {$deficit * 1000}]]
}
puts "eco: $delayed clock delay buffers"

# Move a port register that lies far after the mean from its clock leaf onto
# the leaf buffer's input net, which takes the buffer's delay out of its
# latency. Scan chain ends count as port registers at sign-off too: two
# gather registers on the ends of chains 34 and 35 came 45 ps after the mean
# at SS, against 44 ps of port skew. Only a leaf driven by a plain buffer
# qualifies, so that gating and polarity stay as they were.
set port_late $::env(FLOW_PORT_LATE)
set late_candidates [dict merge $port_registers [find_port_registers $block {scan_in*}] \
  [find_port_registers $block {scan_out*}]]
set late_arrivals {}
dict for {name inst} $late_candidates {
  lappend late_arrivals [list $name [get_property [get_pins $name/CLK] arrival_max_rise]]
}
set late_arrivals [lsort -real -decreasing -index 1 $late_arrivals]
foreach entry [lrange $late_arrivals 0 4] {
  puts [format "eco: port register %s at %.1f ps from the mean" [lindex $entry 0] \
    [expr {([lindex $entry 1] - $mean) * 1000}]]
}
set lifted 0
foreach entry $late_arrivals {
  lassign $entry name arrival
  if {$arrival < $mean + $port_late} break
  set iterm [[dict get $late_candidates $name] findITerm CLK]
  set leaf [$iterm getNet]
  set driver [net_driver $leaf]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "eco: %s at %.4f ns is late but its leaf has no plain buffer" $name $arrival]
    continue
  }
  set parent [[$driver findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  touch $leaf
  touch $parent
  incr lifted
  puts [format "eco: %s, %.1f ps after the mean, moves from %s onto %s" $name \
    [expr {($arrival - $mean) * 1000}] [$leaf getName] [$parent getName]]
}
puts "eco: $lifted late port registers moved onto their leaf buffer's input"

# Pad hold on the stream outputs against the fast corner's own reference.
# The flat timing counts the output budget from the mean of every register,
# the lanes' included, and at FF that lies about 60 ps after the reference
# of the top alone, so m_axis_tdata[396] met hold by 0.2 ps there while
# sign-off read 56 ps.
set output_margin $::env(FLOW_OUTPUT_HOLD_MARGIN)
if {$output_margin > 0} {
  set fast_reference ""
  set sdc [open $::env(FLOW_SDC_FAST)]
  while {[gets $sdc line] >= 0} {
    if {[regexp {^set_output_delay .* -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{m_axis_tdata} \
           $line -> fast_reference]} {
      break
    }
  }
  close $sdc
  if {$fast_reference eq ""} {
    puts "eco: no output reference in $::env(FLOW_SDC_FAST)"
    exit 1
  }
  set stream_outputs [get_ports {m_axis_* s_axis_tready}]
  set_output_delay [expr {-$output_margin}] -min -add_delay -clock [get_clocks clk] \
    -reference_pin [get_pins $fast_reference] $stream_outputs
  puts [format "eco: %d stream outputs held %.0f ps past %s" [llength $stream_outputs] \
    [expr {$output_margin * 1000}] $fast_reference]
}

# Repair hold on the extracted wires. The base flow's margin left an SRAM
# address pin 0.5 ps short at FF on sign-off's wires.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
report_worst_slack -min -digits 4

# Give the far registers of a clock leaf a buffer of their own, beside the
# leaf's buffer on the same parent net, so that their latency hardly moves.
# The leaf's wire reaches up to 25 um from its buffer, and sign-off reads
# the clock-pin slew there over the 60 ps of the kit's rule at the typical
# corner. The groups are chosen by the worst corner's slew.
set split_slew $::env(FLOW_CLOCK_SPLIT_SLEW)
set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] < $split_slew} continue
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set split 0
dict for {leaf_name pins} $groups {
  set leaf [sta::sta_to_db_net [get_nets $leaf_name]]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $leaf_name] -filter "direction==output"]]
  set parent [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Build the buffer and its net, then move the far registers onto it
  incr split
  set name clock_split_$split
  set master [[ord::get_db] findMaster $::env(FLOW_CLOCK_SPLIT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$leaf getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$leaf getNonDefaultRule]
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  touch $leaf
  touch $parent
  touch $net
  puts [format "eco: %s takes %d of %s's registers at %.1f %.1f" $name [llength $pins] \
    [get_full_name $driver] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "eco: $split clock leaves split"

detailed_placement
check_placement

# Take the wires off every net on a new or moved cell, and off the nets above
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "eco: rerouting [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_fix_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and supplies again
filler_placement $::env(FILL_CELLS)
global_connect

# Check the wires, then the edited ends on the router's wires as an estimate
set open 0
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: no wire on [$net getName]"
    incr open
  }
}
drt::check_drc -output_file $reports/eco_fix_after.rpt -marker_name eco_fix_after
set category [$block findMarkerCategory eco_fix_after]
set markers [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
puts "eco: $markers router violations after, $open rerouted nets without wire"
if {$open > 0 || $markers > 0} {
  write_db [file rootname $::env(FLOW_ECO_ODB)]-failed.odb
  utl::error FLW 913 "the ECO left $markers router violations and $open nets without wire"
}

# Rename every net that bears the name of a cell. The netlist reader of the
# sign-off checks refuses such a pair, and the extraction then misses the net:
# port_split.tcl names its copied gates' nets like the gates.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name "${name}_net"
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name "_"
  }
  $net rename $new_name
  puts "eco: net $name renamed $new_name"
  incr renamed
}
puts "eco: $renamed nets renamed apart from cells"
write_db $::env(FLOW_ECO_ODB)
