# response feeds over the last tile
# The last tile's response registers stand in the south band, and their data also reach the merge
# gates of the egress bits in the north band. Routed through the east zone, each of those nets
# crossed the north band's corner beside the zone, where every band bit's own two wires already run
# (run A14). Each such net gets a buffer in the south band and one in the north band, joined by a
# wire that repair leaves alone, so that it runs straight up over the tile on M7.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set feed_master [[ord::get_db] findMaster $::env(GRID_EGRESS_FEED_CELL)]
if {$feed_master eq "NULL"} {
  error "egress: no cell $::env(GRID_EGRESS_FEED_CELL)"
}

# response nets and their loads that lead to north band registers
proc north_x {cell tile_box depth} {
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
        set x [north_x $next $tile_box [expr {$depth - 1}]]
        if {$x ne ""} {
          return $x
        }
      }
    }
  }
  return ""
}

set tile_box [$last getBBox]
set feeds {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]
      || ![string match $::env(GRID_EGRESS_FEED_SOURCES) [regsub -all {\\} [$inst getName] {}]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads {}
    set x_sum 0
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$cell getMaster] isSequential]} {
        continue
      }
      set x [north_x $cell $tile_box $::env(GRID_EGRESS_FEED_DEPTH)]
      if {$x ne ""} {
        lappend loads $iterm
        incr x_sum $x
      }
    }
    if {[llength $loads]} {
      lappend feeds [list [expr {$x_sum / [llength $loads]}] $net $loads]
    }
  }
}
if {![llength $feeds]} {
  error "egress: no response nets reach the north band"
}

# free places in the band rows next to the tile
proc band_rows {block tile_box side x count} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {$side eq "south" && [$box yMax] <= [$tile_box yMin]} {
      lappend rows [list [expr {[$tile_box yMin] - [$box yMax]}] $row]
    } elseif {$side eq "north" && [$box yMin] >= [$tile_box yMax]} {
      lappend rows [list [expr {[$box yMin] - [$tile_box yMax]}] $row]
    }
  }
  set nearest {}
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] {
    lappend nearest [lindex $entry 1]
  }
  return $nearest
}

proc row_intervals {block row} {
  set y [[$row getBBox] yMin]
  set intervals {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $y} {
      lappend intervals [list [$box xMin] [$box xMax]]
    }
  }
  return $intervals
}

proc place_near {inst row x} {
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + ($x - $row_x) / $site * $site}]
  set x [free_at $::feed_taken($row) $x $width]
  if {$x + $width > [[$row getBBox] xMax]} {
    error "egress: no room for [$inst getName] in row [$row getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend ::feed_taken($row) [list $x [expr {$x + $width}]]
}

set span [expr {round($::env(GRID_EGRESS_FEED_SPAN) * $dbu)}]
set x_west [expr {[$tile_box xMax] - $span}]
foreach side {south north} {
  set feed_rows($side) [band_rows $block $tile_box $side $x_west $::env(GRID_EGRESS_FEED_ROWS)]
  if {[llength $feed_rows($side)] != $::env(GRID_EGRESS_FEED_ROWS)} {
    error "egress: too few $side band rows beside the last tile"
  }
  foreach row $feed_rows($side) {
    set ::feed_taken($row) [row_intervals $block $row]
  }
}

# buffers, west to east in the order of their loads
set feeds [lsort -integer -index 0 $feeds]
set step [expr {$span / [llength $feeds]}]

set index 0
foreach feed $feeds {
  lassign $feed - net loads
  set x [expr {$x_west + $index * $step}]
  set south [odb::dbInst_create $block $feed_master "egress_feed_south_$index"]
  set north [odb::dbInst_create $block $feed_master "egress_feed_north_$index"]
  set link [odb::dbNet_create $block "egress_feed_link_$index"]
  set fanout [odb::dbNet_create $block "egress_feed_$index"]
  [$south findITerm A] connect $net
  [$south findITerm Y] connect $link
  [$north findITerm A] connect $link
  [$north findITerm Y] connect $fanout
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $fanout
  }
  $link setDoNotTouch 1
  set pick [expr {$index % $::env(GRID_EGRESS_FEED_ROWS)}]
  place_near $south [lindex $feed_rows(south) $pick] $x
  place_near $north [lindex $feed_rows(north) $pick] $x
  incr index
}
global_connect
puts "egress: $index response nets fed over the last tile"
