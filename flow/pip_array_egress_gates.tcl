# egress clock gates, one copy a region
# Each egress stage's clock gate clocked registers in the east zone and in both bands of the last
# tile, and the tree under it reached the band registers 20 to 30 ps after the zone's (run A12).
# Each band gets a copy of the gate among its registers, with the same enables, so that every region
# hangs from a tree of its own that the clock tree stage delays to the registers' target.
set block [ord::get_db_block]

set last ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
    if {$last eq "" || [[$inst getBBox] xMin] > [[$last getBBox] xMin]} {
      set last $inst
    }
  }
}
set tile [$last getBBox]

proc egress_region {inst tile} {
  lassign [$inst getLocation] x y
  if {$y >= [$tile yMax]} {
    return north
  } elseif {$y < [$tile yMin]} {
    return south
  }
  return zone
}

proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_egress.* [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "egress: no clock gates found"
}

set copies 0
foreach gate $gates {
  set clock [[$gate findITerm GCLK] getNet]
  set sinks [dict create]
  foreach iterm [$clock getITerms] {
    if {[$iterm getInst] ne $gate} {
      dict lappend sinks [egress_region [$iterm getInst] $tile] $iterm
    }
  }
  foreach region {south north} {
    if {![dict exists $sinks $region]} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    set net [odb::dbNet_create $block "[$clock getName]_$region"]
    [$copy findITerm GCLK] connect $net
    set x_sum 0
    set y_sum 0
    foreach iterm [dict get $sinks $region] {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength [dict get $sinks $region]]
    set row [row_at $block [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    if {$row eq ""} {
      error "egress: no row under the registers of [$copy getName]"
    }
    set site [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    $copy setOrient [$row getOrient]
    $copy setLocation [expr {$row_x + ($x_sum / $count - $row_x) / $site * $site}] [[$row getBBox] yMin]
    $copy setPlacementStatus PLACED
    incr copies
    puts "egress: [$copy getName] clocks $count registers in the $region band"
  }
}
global_connect
puts "egress: $copies copies of [llength $gates] clock gates"
