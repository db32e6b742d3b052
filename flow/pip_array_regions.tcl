set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tiles [lsort -integer -index 0 $tiles]
lassign [lindex $tiles 0] row_left row_bottom - row_top
set row_right [lindex $tiles end 2]

# regions as {name x0 y0 x1 y1}: zones, channels, bands, and the bands' parts over and under each tile
set regions [list [list "west zone" [$die xMin] [$die yMin] $row_left [$die yMax]]]
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  lappend regions [list "channel $index" [lindex $tiles $index 2] $row_bottom [lindex $tiles [expr {$index + 1}] 0] $row_top]
}
lappend regions [list "east zone" $row_right [$die yMin] [$die xMax] [$die yMax]]
lappend regions [list "north band" $row_left $row_top $row_right [$die yMax]]
lappend regions [list "south band" $row_left [$die yMin] $row_right $row_bottom]
set index 0
foreach tile $tiles {
  lassign $tile x0 - x1 -
  lappend regions [list "north band, tile $index" $x0 $row_top $x1 [$die yMax]]
  lappend regions [list "south band, tile $index" $x0 [$die yMin] $x1 $row_bottom]
  incr index
}

proc overlap {box x0 y0 x1 y1} {
  lassign $box a0 b0 a1 b1
  set dx [expr {min($a1, $x1) - max($a0, $x0)}]
  set dy [expr {min($b1, $y1) - max($b0, $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Utilization is the standard cells' area, taps included, over the rows' area in the region.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set worst 0.0
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set free 0.0
  foreach row $rows {
    set free [expr {$free + [overlap $row $x0 $y0 $x1 $y1]}]
  }
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [overlap $cell $x0 $y0 $x1 $y1]}]
  }
  set width [expr {double(min($x1 - $x0, $y1 - $y0)) / $dbu}]
  set share [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
  set worst [expr {max($worst, $share)}]
  puts [format "regions: %-22s %6.3f um wide, %5.1f%% of %7.1f um2" $name $width $share [expr {$free / $dbu / $dbu}]]
}
puts [format "regions: utilization at most %.1f%%" $worst]
