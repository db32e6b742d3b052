# The top's M7 strap pairs, shared by the grid strategy (flow/pip_array_grid.tcl), which lays them, and
# the pin placement (flow/pip_array_pins.tcl), which keeps the south and north pins off them.
# A pair is a VSS and a VDD strap of strap_width with as much between them, VSS to the west. One pair
# lies in the middle of each channel, and GRID_TILE_STRAPS pairs to a tile pitch continue that pattern
# over the tiles, bands and zones. The east zone has one more pair at its east end (strap_east_zone).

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

# The pattern as {offset pitch}, in um from the die's west edge, from which the grid generator counts
# an offset.
proc strap_pattern {} {
  global strap_width
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die_left [expr {double([[$block getDieArea] xMin]) / $dbu}]
  lassign [strap_tiles] first second
  set tile_pitch [expr {double([[$second getBBox] xMin] - [[$first getBBox] xMin]) / $dbu}]
  set channel_middle [expr {([[$first getBBox] xMax] + [[$second getBBox] xMin]) / 2.0 / $dbu}]
  set pitch [expr {$tile_pitch / $::env(GRID_TILE_STRAPS)}]
  return [list [expr {fmod($channel_middle - 1.5 * $strap_width - $die_left, $pitch)}] $pitch]
}

# The east zone's own pair, in um from the die's west edge to its west side.
# Run A7: the pattern's last pair lies at the west end of the east zone, and the zone's M2 rails
# carried the current of the output buffers at its east end about 7 um to it: 4.20% of static drop
# on VDD and 7.79% on VSS there, against 1.6%. This pair ends GRID_ZONE_STRAP_INSET from the core's
# east edge.
proc strap_east_zone {} {
  global strap_width
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
  set die_left [expr {double([[$block getDieArea] xMin]) / $dbu}]
  return [expr {$core_right - $::env(GRID_ZONE_STRAP_INSET) - 3 * $strap_width - $die_left}]
}

# Every pair as {west east}, in um, from west to east.
proc strap_pairs {} {
  global strap_width
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die_left [expr {double([[$block getDieArea] xMin]) / $dbu}]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
  lassign [strap_pattern] offset pitch
  set pairs {}
  for {set x [expr {$die_left + $offset}]} {$x + 3 * $strap_width <= $core_right} {set x [expr {$x + $pitch}]} {
    if {$x >= $core_left} {
      lappend pairs [list $x [expr {$x + 3 * $strap_width}]]
    }
  }
  set x [expr {$die_left + [strap_east_zone]}]
  if {$x < [lindex $pairs end 1] + $strap_width} {
    error "the east zone's strap pair at $x um would overlap the pattern's last pair at [lindex $pairs end]"
  }
  lappend pairs [list $x [expr {$x + 3 * $strap_width}]]
  return $pairs
}
