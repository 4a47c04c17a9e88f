# Supply network of one net as the IR solver builds it

# Take the layer resistances and feed boxes from the solver's own input
set input [open $::env(IR_RUN)/ir/$::env(IR_NET).tcl]
set text [read $input]
close $input
namespace eval ::so {}
foreach name {ohms sources} {
  if {![regexp -line "^set ::so::$name \\\[list .*\\\]\$" $text line]} {
    error "ir_network: no $name in $::env(IR_RUN)/ir/$::env(IR_NET).tcl"
  }
  eval $line
}

read_db $::env(IR_RUN)/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $::so::ohms { [$tech findLayer $layer] setResistance $ohms }

# Feed the net at the sign-off feed boxes, as block pins
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} { error "ir_network: no net $::env(IR_NET)" }
if {[llength [$net getBTerms]]} { error "ir_network: $::env(IR_NET) has block pins of its own" }
set port [odb::dbBTerm_create $net ir_feed]
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM
puts "ir_network: $::env(IR_NET) fed at [llength $::so::sources] boxes"

# Write the resistors. The deck's current sinks need a power analysis, which
# is not run here, so the writer stops after the resistive network.
file mkdir $::env(IR_OUT)
set deck $::env(IR_OUT)/$::env(IR_NET).sp
set_pdnsim_net_voltage -net $::env(IR_NET) -voltage 0.7
if {[catch {write_pg_spice -net $::env(IR_NET) $deck} message]} {
  puts "ir_network: the deck's writer stopped at the sinks ($message)"
}
set check [open $deck]
set complete 0
while {[gets $check line] >= 0} {
  if {$line eq "* Sinks"} { set complete 1 }
}
close $check
if {!$complete} { error "ir_network: $deck ends inside its resistive network" }
puts "ir_network: wrote $deck"

# Turn a master's rectangle by an orientation about the origin
proc place {orient x0 y0 x1 y1} {
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch $orient {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {-$y}] $x }
      R180 { lappend corners [expr {-$x}] [expr {-$y}] }
      R270 { lappend corners $y [expr {-$x}] }
      MY { lappend corners [expr {-$x}] $y }
      MX { lappend corners $x [expr {-$y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $corners a0 b0 a1 b1
  list [expr {min($a0, $a1)}] [expr {min($b0, $b1)}] [expr {max($a0, $a1)}] [expr {max($b0, $b1)}]
}

# Write the outline and supply pins of every hard macro, in DBU
set out [open $::env(IR_OUT)/$::env(IR_NET).macros.csv w]
puts $out "instance,master,layer,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set bbox [$inst getBBox]
  puts $out "[$inst getName],[$master getName],outline,[$bbox xMin],[$bbox yMin],[$bbox xMax],[$bbox yMax]"
  set orient [$inst getOrient]
  lassign [place $orient 0 0 [$master getWidth] [$master getHeight]] dx dy
  set dx [expr {[$bbox xMin] - $dx}]
  set dy [expr {[$bbox yMin] - $dy}]
  set iterm [$inst findITerm $::env(IR_NET)]
  if {$iterm eq "NULL"} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape isVia]} continue
      lassign [place $orient [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      puts $out "[$inst getName],[$master getName],[[$shape getTechLayer] getName],[expr {$x0 + $dx}],[expr {$y0 + $dy}],[expr {$x1 + $dx}],[expr {$y1 + $dy}]"
    }
  }
}
close $out
puts "ir_network: wrote $::env(IR_OUT)/$::env(IR_NET).macros.csv"
