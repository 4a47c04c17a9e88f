# Test input trees

# scan_en reaches every scan flop of the top and the lanes' pins, and
# test_mode every clock gate's test enable. Left to the repairs, their loads
# end up on chains of slow buffers (test_mode's reached 0.36 ns of slew on
# the extracted wires, where the estimates had passed it), so each gets a
# tree here, built on the placement of its loads. The trees' buffers stay out
# of the placer's buffer removal until global placement is done.
set block [ord::get_db_block]

# The hook runs inside a procedure, so the tree's settings are global
set ::tree_leaf_loads $::env(TOP_SCAN_ENABLE_FANOUT)
set ::tree_leaf_master [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_LEAF)]
set ::tree_branch_master [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_BRANCH)]

# Halve loads along the longer side of their box
proc halve {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Drive loads from a net through a buffer at their centre, splitting them four
# ways under it until a buffer drives few enough
proc hang {net loads} {
  global tree_leaf_loads tree_leaf_master tree_branch_master tree_buffers
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set count [llength $loads]
  set leaf [expr {$count <= $tree_leaf_loads}]
  set name "${::tree_port}_tree_$tree_buffers"
  incr tree_buffers
  set buffer [odb::dbInst_create $block [expr {$leaf ? $tree_leaf_master : $tree_branch_master}] $name]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  # Verilog keeps nets and cells in one name space
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  if {$leaf} {
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output
    }
    return
  }
  foreach half [halve $loads] {
    foreach quarter [halve $half] {
      if {[llength $quarter] > 0} {
        hang $output $quarter
      }
    }
  }
}

foreach port $::env(TOP_TEST_TREE_PORTS) {
  set root [[$block findBTerm $port] getNet]
  set ::tree_port $port
  set ::tree_buffers 0
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $iterm $x $y]
    }
  }
  hang $root $loads
  puts "place: $port drives [llength $loads] pins through $::tree_buffers buffers"
}
