source flow/pip_array_egress.tcl
source flow/pip_array_straps.tcl

# The egress registers are placed in their slots and stay FIRM for the rest of the flow, each bit
# in its row; global placement places their inverters, merge gates and port buffers beside them.
# Each register leaves room for the inverter on its output.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gap [expr {round($::env(GRID_EGRESS_GAP) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# instances by name, with the escapes of the netlist taken out
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [regsub -all {\\} [regsub {\$_[A-Z0-9_]+$} [$inst getName] {}] {}] $inst
}

# cells that already stand in each row
lassign [egress_plan] rows slots
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# M3 band pairs
# The grid lays these straps after the registers, and the placement check fails a register under one
# (DPL-0010, blocked layers), so the slots skip them on whole sites, with a site to spare on each
# side for the grid's snapping. In run R1 the registers were set free for legalization to move the
# 104 under a pair, and it moved 62 egress registers a row or two, five merge registers a row off
# their ports.
lassign $::env(GRID_BAND_M3) strap spacing
lassign [band_pattern] offset pitch count
set core_left [[$block getCoreArea] xMin]
for {set index 0} {$index < $count} {incr index} {
  set west [expr {$core_left + round(($offset + $index * $pitch - $strap / 2) * $dbu)}]
  set east [expr {$west + round((2 * $strap + $spacing) * $dbu)}]
  set west [expr {$core_left + (($west - $core_left) / $site_width - 1) * $site_width}]
  set east [expr {$core_left + (($east - $core_left + $site_width - 1) / $site_width + 1) * $site_width}]
  foreach row $rows {
    dict lappend taken [lindex $row 0] [list $west $east]
  }
}

proc free_at {intervals x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x $x1
        set moved 1
      }
    }
  }
  return $x
}

set ::preplaced {}
foreach slot $slots {
  lassign $slot field bit registers row x
  lassign [lindex $rows $row] y orient row_x
  foreach name $registers {
    if {![dict exists $by_name $name]} {
      error "egress: no register $name"
    }
    set inst [dict get $by_name $name]
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set x [free_at $intervals $x $width]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend ::preplaced $inst
    set x [expr {$x + $width + $gap}]
  }
}
puts "egress: [llength $::preplaced] registers placed in [llength $slots] slots"
