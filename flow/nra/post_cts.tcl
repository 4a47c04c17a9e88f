# Top timing after the clock tree

# Measure port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_cell $::env(TOP_DELAY_CELL)

# Move each clock gate next to the first buffer of the tree behind it. The
# gate's output is weak: left at the middle of its registers, it drove up to
# 70 um of wire to that buffer and lost about 100 ps.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf* [[lindex $loads 0] getName]]} {
    continue
  }
  set box [[lindex $loads 0] getBBox]
  $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [$box yMin]
  incr moved
}
puts "balance: $moved clock gates moved next to their trees"
detailed_placement
estimate_parasitics -placement

# Tap or clock gate at the root of the tree that drives a net, or "" where the
# net is not on the core clock's trees
proc tree_root {net} {
  if {[info exists ::tree_roots([$net getName])]} {
    return $::tree_roots([$net getName])
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clock_tap_* [$inst getName]] || [string match ICG* $master]} {
      set root $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set root [tree_root $input]
      }
    }
  }
  set ::tree_roots([$net getName]) $root
  return $root
}

# Sinks of each tree: the registers under a tap or a clock gate, each SRAM
# alone, and each lane, whose registers count from its pin
set groups {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set root [tree_root $net]
  if {$root ne "" && $root ne "NULL"} {
    dict lappend groups [$root getName] [list $pin [expr {[string match ICG* [[$root getMaster] getName]] ? [$root findITerm CLK] : [$root findITerm A]}] 0]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clock [$inst findITerm clk]
    set latency [expr {[$master getName] eq "nra_lane" ? $::env(TOP_LANE_TREE_LATENCY) : 0}]
    dict set groups [$inst getName] [list [list [sta::db_to_sta_pin $clock] $clock $latency]]
  }
}

# Latest arrival of a sink's rising edge, its block's own tree included
proc sink_arrival {sink} {
  lassign $sink pin root latency
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 931 "balance: no clock arrival at [get_full_name $pin]"
  }
  expr {$arrival + $latency}
}

# Mean arrival of each group's sinks at SS
proc group_means {groups} {
  set means {}
  dict for {name sinks} $groups {
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [sink_arrival $sink]}]
    }
    dict set means $name [expr {$sum / [llength $sinks]}]
  }
  return $means
}

# Report the trees as built
dict for {name mean} [group_means $groups] {
  puts [format "balance: built %-60s %7.1f ps" $name $mean]
}

# Delay each tree that comes early at its root, by a chain of delay cells
# placed at the root, until the mean of its registers is within the tolerance
# of the lanes' registers. The lanes are never delayed: a tree that comes
# later than they do stays as it is.
for {set round 1} {$round <= $::env(TOP_BALANCE_ROUNDS)} {incr round} {
  set means [group_means $groups]
  set lane_means [lmap name [dict keys $means] { expr {[string match u_lane* $name] ? [dict get $means $name] : [continue]} }]
  set target [expr {[tcl::mathop::+ {*}$lane_means] / [llength $lane_means]}]
  set delayed 0
  set cells 0
  dict for {name mean} $means {
    set count [expr {int(round(($target - $mean) / $::env(TOP_DELAY_STEP)))}]
    if {[string match u_lane* $name] || $target - $mean <= $::env(TOP_BALANCE_TOLERANCE) || $count < 1} {
      continue
    }
    set root [lindex [dict get $groups $name] 0 1]
    lassign [$root getAvgXY] found x y
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::db_to_sta_pin $root]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_delay -net_name clock_delay
    }
    incr delayed
    incr cells $count
  }
  puts [format "balance: round %d, lanes' registers at %.1f ps, %d trees delayed by %d cells" $round $target $delayed $cells]
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}

# Report the groups and the spread of the core clock
set means [group_means $groups]
set top_sum 0.0
set top_count 0
set top_low inf
set top_high -inf
dict for {name sinks} $groups {
  set low inf
  set high -inf
  foreach sink $sinks {
    set arrival [sink_arrival $sink]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    if {![string match u_lane* $name]} {
      set top_sum [expr {$top_sum + $arrival}]
      incr top_count
      set top_low [expr {min($top_low, $arrival)}]
      set top_high [expr {max($top_high, $arrival)}]
    }
  }
  puts [format "balance: %-60s %6d sinks %7.1f %7.1f %7.1f ps" $name [llength $sinks] $low [dict get $means $name] $high]
}
puts [format "balance: top registers %d, %.1f to %.1f ps, mean %.1f ps" $top_count $top_low $top_high [expr {$top_sum / $top_count}]]
foreach lane {0 1 2 3} {
  puts [format "balance: u_lane%d clock pin %.1f ps, registers about %.1f ps" $lane \
    [get_property [get_pins u_lane$lane/clk] arrival_max_rise] [dict get $means u_lane$lane]]
}
report_clock_skew -clock clk -include_internal_latency -digits 1

# Report the hold misses at the fast corner by the unit that captures them
set misses {}
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$end pin]]
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    set unit ports
  }
  dict incr misses $unit
}
dict for {unit count} $misses {
  puts [format "balance: %-14s %6d hold misses" $unit $count]
}

# Give tdo the hold that the tester asks for in shift and capture. There tck
# reaches the core's registers through the clock mux, the port's budget counts
# from their mean arrival, and the TAP's falling-edge flop drives tdo well
# before it, which the functional constraints do not show. The core clock's
# mean arrival at SS stands in for tck's, since both run the tree below the
# mux; the fast corner is held to it too, which only adds delay on a port
# that has half the test period for setup.
set core_mean [expr {$top_sum / $top_count}]
set_output_delay [expr {-$core_mean}] -clock tck -clock_fall -min -add_delay [get_ports tdo]
puts [format "balance: tdo held to %.1f ps after the falling edge of tck" $core_mean]

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
