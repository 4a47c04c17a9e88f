# Descriptor SRAM's VDD straps

# The descriptor SRAM's corner has no VDD bump near it, so M8 takes a VDD
# strap in each gap between its regular straps out to 50 um around the SRAM.
# Each is 1.2 um wide, so that the wide-metal spacing of 1 um fits the gap.
# pdngen cannot lay straps in part of the core only.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet VDD]
set width 1200
set spacing 1000
set reach 50000

# Copy the cut arrays of the M8 straps with the rows that fit a narrower strap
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
  set name [$via getName]_narrow
  set copy [$block findVia $name]
  if {$copy eq "NULL"} {
    set cut_pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    $params setNumCutRows [expr {($width - 2 * $enclosure + [$params getYCutSpacing]) / $cut_pitch}]
    set copy [odb::dbVia_create $block $name]
    $copy setViaParams $params
  }
  dict set masters $bottom $copy
}
if {[dict size $masters] != 2} { utl::error FLW 918 "no M7-M8 or M8-M9 cut array of the M8 straps to copy" }

# Find the area around the SRAM
set inst [$block findInst u_desc.u_macro]
if {$inst eq "NULL"} { utl::error FLW 919 "no instance u_desc.u_macro" }
set outline [$inst getBBox]
set core [$block getCoreArea]
set x0 [expr {max([$outline xMin] - $reach, [$core xMin])}]
set x1 [expr {min([$outline xMax] + $reach, [$core xMax])}]
set y0 [expr {max([$outline yMin] - $reach, [$core yMin])}]
set y1 [expr {min([$outline yMax] + $reach, [$core yMax])}]

# Collect the M8 straps that cross it and the VDD M7 and M9 straps within it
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
      if {$layer in {M7 M9} && $supply eq "VDD" && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
        dict lappend columns $layer [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

# Lay a strap in every gap wide enough, landing on the VDD straps
set swire [odb::dbSWire_create $net ROUTED]
set m8 [$tech findLayer M8]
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
puts "grid: $laid VDD M8 straps within [expr {$reach / 1000}] um of u_desc.u_macro, $landings cut arrays onto M7 and M9"
