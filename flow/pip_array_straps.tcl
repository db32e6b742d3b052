# The top's supply straps and bumps, shared by the grid strategy (flow/pip_array_grid.tcl), which lays
# the straps, the pin placement (flow/pip_array_pins.tcl), which keeps the south and north pins off the
# M7 pairs, the bump sources for sign-off (scripts/bump_sources.tcl), and the tile's IR check in the
# bump phases (scripts/ir_phases.tcl), which lays the mesh and the bumps over a tile.
# An M7 pair is a VSS and a VDD strap of strap_width with as much between them, VSS to the west. One
# pair lies in the middle of each channel, and GRID_TILE_STRAPS pairs to a tile pitch continue that
# pattern over the tiles, bands and zones. Each zone has one more pair at its outer end (strap_zones).

set strap_width 0.544

# Tiles from west to east.
proc strap_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend tiles [list $inst [[$inst getBBox] xMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]
}

proc strap_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# The pattern as {offset pitch}, in um from the die's west edge, from which the grid generator counts
# an offset.
proc strap_pattern {} {
  global strap_width
  set die_left [strap_um [[[ord::get_db_block] getDieArea] xMin]]
  lassign [strap_tiles] first second
  set tile_pitch [strap_um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMin]}]]
  set channel_middle [strap_um [expr {([[$first getBBox] xMax] + [[$second getBBox] xMin]) / 2.0}]]
  set pitch [expr {$tile_pitch / $::env(GRID_TILE_STRAPS)}]
  return [list [expr {fmod($channel_middle - 1.5 * $strap_width - $die_left, $pitch)}] $pitch]
}

# The zones' own pairs as {west east}, each in um from the die's west edge to the pair's west side.
# Run A7: the pattern's last pair lies at the west end of the east zone, and the zone's M2 rails
# carried the current of the output buffers at its east end about 7 um to it: 4.20% of static drop
# on VDD and 7.79% on VSS there, against 1.6%. Each zone's own pair ends GRID_ZONE_STRAP_INSET from
# the core's edge, the west one as well, whose zone has the pattern's pair only at its east side.
proc strap_zones {} {
  global strap_width
  set block [ord::get_db_block]
  set die_left [strap_um [[$block getDieArea] xMin]]
  set core_left [strap_um [[$block getCoreArea] xMin]]
  set core_right [strap_um [[$block getCoreArea] xMax]]
  set inset $::env(GRID_ZONE_STRAP_INSET)
  return [list [expr {$core_left + $inset - $die_left}] [expr {$core_right - $inset - 3 * $strap_width - $die_left}]]
}

# Every pair as {west east}, in um, from west to east.
proc strap_pairs {} {
  global strap_width
  set block [ord::get_db_block]
  set die_left [strap_um [[$block getDieArea] xMin]]
  set core_left [strap_um [[$block getCoreArea] xMin]]
  set core_right [strap_um [[$block getCoreArea] xMax]]
  lassign [strap_pattern] offset pitch
  lassign [strap_zones] west east
  set pairs [list [list [expr {$die_left + $west}] [expr {$die_left + $west + 3 * $strap_width}]]]
  for {set x [expr {$die_left + $offset}]} {$x + 3 * $strap_width <= $core_right} {set x [expr {$x + $pitch}]} {
    if {$x >= $core_left} {
      lappend pairs [list $x [expr {$x + 3 * $strap_width}]]
    }
  }
  lappend pairs [list [expr {$die_left + $east}] [expr {$die_left + $east + 3 * $strap_width}]]
  foreach pair [lrange $pairs 0 end-1] next [lrange $pairs 1 end] {
    if {[lindex $next 0] < [lindex $pair 1] + $strap_width} {
      error "the strap pairs at $pair and $next um overlap"
    }
  }
  return $pairs
}

# The offsets of the band and mesh straps below are those that the grid generator takes: from the
# core's west or south edge to the centre of the first strap, which is VSS.

# The M3 band pairs as {offset pitch count}: a pair centred halfway between each two M7 pairs, from
# the first tile's west edge to the last tile's east edge, which keeps them out of the zones.
proc band_pattern {} {
  global strap_width
  lassign $::env(GRID_BAND_M3) width spacing
  set block [ord::get_db_block]
  set die_left [strap_um [[$block getDieArea] xMin]]
  set core_left [strap_um [[$block getCoreArea] xMin]]
  lassign [strap_pattern] offset pitch
  set tiles [strap_tiles]
  set west [strap_um [[[lindex $tiles 0] getBBox] xMin]]
  set east [strap_um [[[lindex $tiles end] getBBox] xMax]]
  set middle [expr {$die_left + $offset + 1.5 * $strap_width + $pitch / 2}]
  set middle [expr {$middle + ceil(($west - $middle) / $pitch) * $pitch}]
  set count [expr {int(floor(($east - $middle) / $pitch)) + 1}]
  return [list [expr {$middle - ($width + $spacing) / 2 - $core_left}] $pitch $count]
}

# The M6 band pairs, one offset a band. A pair lies over the row nearest the middle of its band whose
# VSS rail is at its foot, the VSS strap centred on that rail and the VDD strap on the row's VDD rail,
# so that the via stacks of the M7 straps down to the other rail keep clear of both.
proc band_rows {} {
  set block [ord::get_db_block]
  set core_bottom [strap_um [[$block getCoreArea] yMin]]
  set core_top [strap_um [[$block getCoreArea] yMax]]
  set tile [lindex [strap_tiles] 0]
  set offsets {}
  foreach {low high} [list $core_bottom [strap_um [[$tile getBBox] yMin]] [strap_um [[$tile getBBox] yMax]] $core_top] {
    set middle [expr {($low + $high) / 2}]
    set best ""
    foreach row [$block getRows] {
      set foot [strap_um [[$row getBBox] yMin]]
      if {[$row getOrient] ne "R0" || $foot < $low || $foot > $high} {
        continue
      }
      if {$best eq "" || abs($foot - $middle) < abs($best - $middle)} {
        set best $foot
      }
    }
    if {$best eq ""} {
      error "no row between $low and $high um for the band straps"
    }
    lappend offsets [expr {$best - $core_bottom}]
  }
  return $offsets
}

# The M8 and M9 mesh's offsets {x y}: its first straps lie half a spacing inside the core.
proc mesh_offsets {} {
  lassign $::env(GRID_MESH) width spacing
  return [list [expr {($width + $spacing) / 2}] [expr {($width + $spacing) / 2}]]
}

# Bump sites as {net x y}, in um from the die's south-west corner, on a die of the given size. The
# bumps stand on a square array of BUMP_PITCH, the south-west one at BUMP_OFFSET, as many
# columns and rows as keep each BUMP_PAD wide pad on the die. The rails alternate along every row and
# every column, BUMP_FIRST at the south-west bump.
proc bump_sites {width height} {
  set pitch $::env(BUMP_PITCH)
  set half [expr {$::env(BUMP_PAD) / 2.0}]
  lassign $::env(BUMP_OFFSET) x0 y0
  if {$x0 < $half || $y0 < $half} {
    error "the bump at $x0 $y0 um puts its pad off the die"
  }
  set nets [expr {$::env(BUMP_FIRST) eq "VDD" ? {VDD VSS} : {VSS VDD}}]
  set sites {}
  for {set row 0} {$y0 + $row * $pitch + $half <= $height} {incr row} {
    for {set column 0} {$x0 + $column * $pitch + $half <= $width} {incr column} {
      lappend sites [list [lindex $nets [expr {($row + $column) % 2}]] \
        [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $sites
}
