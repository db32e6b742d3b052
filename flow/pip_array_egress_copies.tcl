# response register copies in the north band
# The last tile's response registers stand in the south band, next to their ports under the tile's
# east end, and their data reach the merge gates of the egress bits in all three regions. Those of
# the north band were reached through the east zone and across the north band's corner beside it,
# where every band bit's own two wires already run (64 of about 255 nets across that corner in run
# A17). Each such register gets a copy in the north band's rows next to the tile, at the height of
# its port's column, with the same data input, clock and scan enable; the copy drives the north
# band's merge gates, and its data input runs straight up over the tile on M7, clear of both
# corners. Synthesis names stay: the copy is the register's name with "_north".
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set last ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
    if {$last eq "" || [[$inst getBBox] xMin] > [[$last getBBox] xMin]} {
      set last $inst
    }
  }
}
set tile_box [$last getBBox]

# the x of the first placed north band register that a cell leads to within depth cells
proc copy_north_x {cell tile_box depth} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {$next eq $cell || [$load isOutputSignal]} {
        continue
      }
      if {[[$next getMaster] isSequential]} {
        if {[$next getPlacementStatus] eq "FIRM" && [lindex [$next getLocation] 1] >= [$tile_box yMax]} {
          return [lindex [$next getLocation] 0]
        }
      } elseif {$depth > 1} {
        set x [copy_north_x $next $tile_box [expr {$depth - 1}]]
        if {$x ne ""} {
          return $x
        }
      }
    }
  }
  return ""
}

# x of the port or pin that drives a net, else of its first load
proc copy_source_x {net} {
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]
      || ![string match $::env(GRID_EGRESS_COPY_SOURCES) [regsub -all {\\} [$inst getName] {}]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "egress: [$inst getName] has no QN net"
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$cell getMaster] isSequential]} {
      continue
    }
    if {[copy_north_x $cell $tile_box $::env(GRID_EGRESS_COPY_DEPTH)] ne ""} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set x [copy_source_x $data]
  if {$x eq ""} {
    error "egress: the data input of [$inst getName] comes from no port"
  }
  lappend registers [list $x $inst $loads]
}
if {![llength $registers]} {
  error "egress: no response register reaches the north band"
}

# the north band's rows next to the tile, nearest first, with what already stands in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$tile_box yMax] && [$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMax]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::env(GRID_EGRESS_COPY_ROWS) - 1}]]
if {[llength $rows] != $::env(GRID_EGRESS_COPY_ROWS)} {
  error "egress: too few north band rows over the last tile"
}
foreach entry $rows {
  set row [lindex $entry 1]
  set y [[$row getBBox] yMin]
  set copy_taken($row) {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $y} {
      lappend copy_taken($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# whether width fits at x among the intervals
proc copy_fits {intervals x width} {
  foreach interval $intervals {
    lassign $interval x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      return 0
    }
  }
  return 1
}

# Copies west to east by their port, each at the free place nearest its port's column, clamped to
# GRID_EGRESS_COPY_SPAN (um west of the tile's east edge), in the rows nearest the tile.
lassign $::env(GRID_EGRESS_COPY_SPAN) span_west span_east
set x_low [expr {[$tile_box xMax] - round($span_west * $dbu)}]
set x_high [expr {[$tile_box xMax] - round($span_east * $dbu)}]
set enable [[$block findBTerm scan_en] getNet]
set count 0
foreach entry [lsort -integer -index 0 $registers] {
  lassign $entry x inst loads
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_north"]
  foreach term {D CLK SE} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      error "egress: [$inst getName] has no $term net"
    }
    [$copy findITerm $term] connect $net
  }
  set net [odb::dbNet_create $block "[[[$inst findITerm QN] getNet] getName]_north"]
  [$copy findITerm QN] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set width [[$copy getMaster] getWidth]
  set want [expr {min(max($x, $x_low), $x_high - $width)}]
  # the free place nearest the wanted x, a row further from the tile counting as GRID_EGRESS_COPY_ROW_COST um
  set best ""
  set index 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set site [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set first [expr {$row_x + (($x_low - $row_x + $site - 1) / $site) * $site}]
    for {set at $first} {$at + $width <= $x_high} {incr at $site} {
      if {[copy_fits $copy_taken($row) $at $width]} {
        set cost [expr {abs($at - $want) + $index * round($::env(GRID_EGRESS_COPY_ROW_COST) * $dbu)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $at]
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "egress: no room for [$copy getName] in the north band's first $::env(GRID_EGRESS_COPY_ROWS) rows"
  }
  lassign $best - row at
  $copy setOrient [$row getOrient]
  $copy setLocation $at [[$row getBBox] yMin]
  $copy setPlacementStatus FIRM
  lappend copy_taken($row) [list $at [expr {$at + $width}]]
  incr count
}
global_connect
puts "egress: $count response registers copied into the north band"
