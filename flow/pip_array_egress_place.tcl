source flow/pip_array_egress.tcl

# The egress registers are placed in their slots and held there through global placement, which
# then places their inverters, merge gates and port buffers beside them. Each register leaves room
# for the inverter on its output.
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

# A band slot lies between two M7 pairs (flow/pip_array_straps.tcl), in the gap nearest the place that
# the plan gives it, centred, with GRID_EGRESS_BAND_GAP after each register. In run A17 the global
# route overflowed most where a slot's west end lay under a pair, whose via stacks to the rails take
# M4 to M6 tracks at every rail, and inside the densest slots.
set last_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
    set last_x [expr {max($last_x, [[$inst getBBox] xMax])}]
  }
}
set band_gap [expr {round($::env(GRID_EGRESS_BAND_GAP) * $dbu)}]
set die_x [[$block getDieArea] xMin]
set pair_gaps {}
foreach pair [lrange [strap_pairs] 0 end-1] next [lrange [strap_pairs] 1 end] {
  lappend pair_gaps [list [expr {round([lindex $pair 1] * $dbu)}] [expr {round([lindex $next 0] * $dbu)}]]
}

set ::preplaced {}
foreach slot $slots {
  lassign $slot field bit registers row x
  lassign [lindex $rows $row] y orient row_x
  set slot_gap $gap
  if {$x < $last_x} {
    set slot_gap $band_gap
    set length 0
    foreach name $registers {
      if {![dict exists $by_name $name]} {
        error "egress: no register $name"
      }
      incr length [expr {[[[dict get $by_name $name] getMaster] getWidth] + $band_gap}]
    }
    set centre [expr {$x + $length / 2}]
    set best ""
    foreach pair_gap $pair_gaps {
      lassign $pair_gap west east
      if {$east - $west >= $length && $east <= $last_x
          && ($best eq "" || abs(($west + $east) / 2 - $centre) < abs([lindex $best 0] - $centre))} {
        set best [list [expr {($west + $east) / 2}] $west $east]
      }
    }
    if {$best eq ""} {
      error "egress: no gap between M7 pairs holds the slot of $field $bit"
    }
    set x [expr {[lindex $best 0] - $length / 2}]
  }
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
    set x [expr {$x + $width + $slot_gap}]
  }
}
puts "egress: [llength $::preplaced] registers placed in [llength $slots] slots"
