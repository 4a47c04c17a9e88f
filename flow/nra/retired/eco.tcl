# Top timing ECO on the routed layout

# Load both corners, the routed top and the extracted wires
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_PORT_SDC)] && $::env(FLOW_PORT_SDC) ne ""} {
  read_sdc $::env(FLOW_PORT_SDC)
}
source $::env(FLOW_RC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(FLOW_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_SPEF_FAST)
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set reports $::env(FLOW_ECO_REPORTS)

# Rename each net that shares its name with a cell. Verilog keeps nets and
# instances in one name space, so a netlist with both does not read, and the
# extracted wires of such a net are taken for pins of the cell.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from cells of the same name"

# Slack on the extracted wires
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Note each cell's master and place, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires: slews first, then setup with a margin for
# the wires that the repair itself adds, then hold at the fast corner.
remove_fillers
global_route -start_incremental

# With sign-off's port budgets, which follow the clock tree, take out the hold
# buffers strung after the stream inputs. The flow's constraints gave those
# inputs no share of the tree's latency, so hold repair padded them by up to
# nine buffers, 370 ps, which sign-off then counts against setup. Hold repair
# below puts back what the budgets need.
if {[info exists ::env(FLOW_PORT_SDC)] && [file size $::env(FLOW_PORT_SDC)] > 0} {
  set strip {}
  foreach port [get_ports {s_axis_* m_axis_tready}] {
    set net [get_nets -of_objects $port]
    while {$net ne ""} {
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $loads] != 1} break
      set inst [get_cells -of_objects $loads]
      set name [get_full_name $inst]
      if {[string match hold* $name]} {
        lappend strip $name
      } elseif {![string match input* $name]} {
        break
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    }
  }
  set strip_ports [get_ports {s_axis_* m_axis_tready}]
  puts "eco: [llength $strip] hold buffers after the stream inputs taken out"
  if {[llength $strip] > 0} {
    remove_buffers {*}$strip
  }
}

# Give each lane's test_mode pin and the clock gates of its bus and line
# stages a buffer of their own, amid them and below the lanes' pin channel.
# The nets that reach them from the port's tree span up to 110 um, and
# sign-off's delay calculation reads over 0.32 ns of slew at their ends where
# the router's own reads half that, so repair leaves them alone.
if {[info exists ::env(FLOW_TEST_BUFFER)] && $::env(FLOW_TEST_BUFFER) ne ""
    && ![llength [get_cells -quiet test_mode_lane*]]} {
  set lane_bottom [expr {[[[$block findInst u_lane0] getBBox] yMin] / 1000.0}]
  set ceiling [expr {$lane_bottom - $::env(FLOW_PIN_CHANNEL) - 2.0}]
  set tree [list [get_nets -of_objects [get_ports test_mode]]]
  set nets {}
  while {[llength $tree]} {
    set net [lindex $tree 0]
    set tree [lrange $tree 1 end]
    lappend nets $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $load]
      if {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
        lappend tree [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      }
    }
  }
  foreach net $nets {
    foreach lane {0 1 2 3} {
      set group {}
      set xs {}
      set ys {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set name [get_full_name $load]
        if {$name ne "u_lane$lane/test_mode" && ![string match "u_bus_stage$lane.*" $name]
            && ![string match "u_line_stage$lane.*" $name]} continue
        lappend group $load
        set box [[sta::sta_to_db_pin $load] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      }
      if {![llength $group]} continue
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {min([tcl::mathop::+ {*}$ys] / [llength $ys], $ceiling)}]
      insert_buffer -buffer_cell $::env(FLOW_TEST_BUFFER) -load_pins $group -location [list $x $y] \
        -buffer_name test_mode_lane$lane -net_name test_mode_lane${lane}_net
      puts "eco: test_mode buffer for lane $lane at [format {%.1f %.1f} $x $y], [llength $group] loads"
    }
  }
}

# Move the cells of the worst setup paths to the fastest threshold. The
# router's timing takes no derate, so it reads sign-off's 5% as slack, and
# setup repair with a plain margin leaves these paths alone. Hold buffers,
# registers and barred cells keep their masters.
if {[info exists ::env(FLOW_SWAP_MARGIN)] && $::env(FLOW_SWAP_MARGIN) ne ""} {
  set swapped {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                 -slack_max $::env(FLOW_SWAP_MARGIN) -corner slow] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {[string match hold* $name] || $name in $swapped
          || [get_property [get_lib_cells -of_objects $inst] is_sequential]
          || ![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} continue
      set target ${base}_ASAP7_75t_SL
      if {![llength [get_lib_cells -quiet */$target]]} continue
      set barred 0
      foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $target]} { set barred 1 }
      }
      if {$barred} continue
      replace_cell $inst $target
      lappend swapped $name
    }
  }
  puts "eco: [llength $swapped] cells on setup paths within $::env(FLOW_SWAP_MARGIN) ps moved to SLVT"
}

# Delay cells ahead of tdo's port buffer, so that the buffer drives the pad's
# load and slew repair has no cause to resize them. The tester's hold in shift
# and capture mode is timed from the core tree's latency, which the flow's
# functional constraints do not show.
if {[info exists ::env(FLOW_TDO_DELAYS)] && $::env(FLOW_TDO_DELAYS) > 0
    && ![llength [get_cells -quiet tdo_delay_*]]} {
  set net [get_nets -of_objects [get_ports tdo]]
  while {1} {
    set port_buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    if {[string match output* [get_full_name $port_buffer]]} break
    set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction==input"]]
  }
  set buffer_input [get_pins -of_objects $port_buffer -filter "direction==input"]
  for {set step 1} {$step <= $::env(FLOW_TDO_DELAYS)} {incr step} {
    insert_buffer -buffer_cell $::env(FLOW_TDO_DELAY_CELL) -load_pins $buffer_input \
      -buffer_name tdo_delay_$step -net_name tdo_delay_net_$step
  }
  set_dont_touch [get_cells {tdo_delay_* tdo_hold_*}]
  puts "eco: $::env(FLOW_TDO_DELAYS) delay cells ahead of [get_full_name $port_buffer]"
}

repair_design -verbose
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose

# Delay tdo for the tester's hold. In shift and capture the TAP's falling-edge
# flop reaches the port 22 ps before the hold time that the port budget asks
# for, which the flow's own constraints, in functional mode, do not show. The
# port's setup has most of the 20 ns test clock to spare.
foreach step [expr {[llength [get_cells -quiet tdo_hold_*]] ? {} : {1 2}}] {
  insert_buffer -buffer_cell $::env(FLOW_TDO_DELAY_CELL) -net [get_nets -of_objects [get_ports tdo]] \
    -buffer_name tdo_hold_$step -net_name tdo_hold_net_$step
}
report_checks -to [get_ports tdo] -path_delay min -digits 1
detailed_placement
check_placement

# Take the wires off every net on a new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
if {[info exists strip_ports]} {
  foreach port $strip_ports {
    set net [get_nets -of_objects $port]
    while {$net ne ""} {
      set db_net [sta::sta_to_db_net $net]
      dict set touched [$db_net getName] $db_net
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $loads] != 1} break
      set inst [get_cells -of_objects $loads]
      if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} break
      set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    }
  }
}
puts "eco: $changed cells new, resized or moved; rerouting [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and supplies again
filler_placement $::env(FILL_CELLS)
global_connect

# Check the wires, then time on the router's wires as an estimate
set open 0
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: no wire on [$net getName]"
    incr open
  }
}
drt::check_drc -output_file $reports/eco_after.rpt -marker_name eco_after
set category [$block findMarkerCategory eco_after]
set markers [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
puts "eco: $markers router violations after, $open rerouted nets without wire"
if {$open > 0 || $markers > 0} {
  write_db [file rootname $::env(FLOW_ECO_ODB)]-failed.odb
  utl::error FLW 912 "the ECO left $markers router violations and $open nets without wire"
}
write_db $::env(FLOW_ECO_ODB)
