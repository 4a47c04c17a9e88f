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
repair_design -verbose
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose

# Delay tdo for the tester's hold. In shift and capture the TAP's falling-edge
# flop reaches the port 22 ps before the hold time that the port budget asks
# for, which the flow's own constraints, in functional mode, do not show. The
# port's setup has most of the 20 ns test clock to spare.
foreach step {1 2} {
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
set open [llength [lsearch -all [lmap net [dict values $touched] { $net getWire }] NULL]]
drt::check_drc -output_file $reports/eco_after.rpt -marker_name eco_after
set category [$block findMarkerCategory eco_after]
set markers [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
puts "eco: $markers router violations after, $open rerouted nets without wire"
if {$open > 0 || $markers > 0} {
  write_db [file rootname $::env(FLOW_ECO_ODB)]-failed.odb
  utl::error FLW 912 "the ECO left $markers router violations and $open nets without wire"
}
write_db $::env(FLOW_ECO_ODB)
