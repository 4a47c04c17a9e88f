# Port branches to clock-gate enables

# A late input that feeds both clock-gate enables by its pin and a wide cone
# elsewhere is pulled by the placer towards the wide cone: m_axis_tready's
# buffer and the egress gates' enable logic went 175 um west, beside the
# gathers, and the enable ran there and back. Each port in TOP_SPLIT_PORTS gets
# its input buffer at the pin and one buffer for each branch. The gates that
# lead only to the enables go beside the clock gates, and those that also feed
# the wide cone are copied there for the enables.
set block [ord::get_db_block]

proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst xy} {
  $inst setLocation [expr {int([lindex $xy 0])}] [expr {int([lindex $xy 1])}]
  $inst setPlacementStatus PLACED
}

set split_count 0
foreach port $::env(TOP_SPLIT_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "split: no port $port"
  }

  # Find the port's input buffer
  set buffer NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || [llength [[$bterm getNet] getITerms]] != 1} {
    utl::error FLW 942 "split: $port does not drive one input buffer alone"
  }
  set root [output_net $buffer]

  # Walk the port's cone up to the registers, noting the clock-gate enables
  set cone [dict create]
  set enables {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_stop $inst]} {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
          lappend enables $iterm
        }
        continue
      }
      if {[dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  if {![llength $enables]} {
    utl::error FLW 943 "split: $port reaches no clock-gate enable"
  }

  # Gates on the way from the port to the enables
  set branch [dict create]
  set drivers [lmap iterm $enables { net_driver [$iterm getNet] }]
  while {[llength $drivers]} {
    set inst [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    if {$inst eq "NULL" || ![dict exists $cone [$inst getName]] || [dict exists $branch [$inst getName]]} continue
    dict set branch [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend drivers [net_driver [$iterm getNet]]
      }
    }
  }

  # Order the gates from the port on
  set order {}
  set seen [dict create]
  proc visit {inst} {
    upvar 1 branch branch order order seen seen
    if {[dict exists $seen [$inst getName]]} return
    dict set seen [$inst getName] 1
    foreach iterm [[output_net $inst] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [dict exists $branch [$load getName]]} {
        visit $load
      }
    }
    set order [linsert $order 0 $inst]
  }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $branch [$inst getName]]} {
      visit $inst
    }
  }

  # Find the gates that also feed the wide cone, themselves or further on
  set feeds [dict create]
  foreach inst [lreverse $order] {
    set wide 0
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal] || $iterm in $enables} continue
      set load [$iterm getInst]
      if {![dict exists $branch [$load getName]] || [dict get $feeds [$load getName]]} {
        set wide 1
      }
    }
    dict set feeds [$inst getName] $wide
  }

  # Copy those gates for the enables, and move the others beside the clock gates
  set enable_xy [centre [lmap iterm $enables { inst_xy [$iterm getInst] }]]
  set copies [dict create]
  set copied 0
  foreach inst $order {
    if {![dict get $feeds [$inst getName]]} {
      place_at $inst $enable_xy
      continue
    }
    set name "port_split_$split_count"
    incr split_count
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set copy_net [odb::dbNet_create $block $name]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set pin [$copy findITerm [[$iterm getMTerm] getName]]
      set driver [net_driver $input]
      if {[$iterm isOutputSignal]} {
        $pin connect $copy_net
      } elseif {$driver ne "NULL" && [dict exists $copies [$driver getName]]} {
        $pin connect [dict get $copies [$driver getName]]
      } else {
        $pin connect $input
      }
    }
    dict set copies [$inst getName] $copy_net
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {$iterm in $enables || ([dict exists $branch [$load getName]] && ![dict get $feeds [$load getName]])} {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    place_at $copy $enable_xy
    incr copied
  }

  # Buffer each branch, and put the input buffer at the pin
  set enable_loads {}
  set other_loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {([dict exists $branch [$inst getName]] && ![dict get $feeds [$inst getName]]) || [string match port_split_* [$inst getName]]} {
      lappend enable_loads $iterm
    } else {
      lappend other_loads $iterm
    }
  }
  set master [[$buffer getMaster] getName]
  set other_xy [centre [lmap iterm $other_loads { inst_xy [$iterm getInst] }]]
  foreach loads [list $enable_loads $other_loads] xy [list $enable_xy $other_xy] branch_name {enable other} {
    if {![llength $loads]} continue
    insert_buffer -buffer_cell $master -load_pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }] \
      -location [list [ord::dbu_to_microns [lindex $xy 0]] [ord::dbu_to_microns [lindex $xy 1]]] \
      -buffer_name ${port}_$branch_name -net_name ${port}_$branch_name
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  place_at $buffer [list [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]]
  global_connect
  puts [format "split: %s, %d clock-gate enables through %d gates, %d of them copied, %d loads on the other branch" \
    $port [llength $enables] [llength $order] $copied [llength $other_loads]]
}
