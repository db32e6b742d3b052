proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# tiles in the order of the context: the first takes its context from no tile, each other one from
# the tile before it
set tiles {}
set outputs {}
set fed_by {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
    lappend tiles $inst
    lappend outputs [[$inst findITerm ctx_out_valid] getNet]
    dict set fed_by [[$inst findITerm ctx_in_valid] getNet] $inst
  }
}
set heads {}
foreach tile $tiles {
  if {[[$tile findITerm ctx_in_valid] getNet] ni $outputs} {
    lappend heads $tile
  }
}
if {[llength $heads] != 1} {
  error "[llength $heads] tiles take their context from outside the row"
}
set order [lindex $heads 0]
while {[llength $order] < [llength $tiles]} {
  set net [[[lindex $order end] findITerm ctx_out_valid] getNet]
  if {![dict exists $fed_by $net]} {
    error "the context leaves the row after [llength $order] of [llength $tiles] tiles"
  }
  lappend order [dict get $fed_by $net]
}

# outline: zones west and east of the row, channels between the tiles, bands over and under them
set master [$db findMaster $::env(FLOORPLAN_TILE)]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]
set zone [snap $::env(FLOORPLAN_ZONE) $site_width]
set channel [snap $::env(FLOORPLAN_CHANNEL) $site_width]
set band [snap $::env(FLOORPLAN_BAND) $row_height]
set pitch [expr {$tile_width + $channel}]
set count [llength $order]
set die_width [expr {2 * $zone + $count * $tile_width + ($count - 1) * $channel}]
set die_height [expr {2 * $band + $tile_height}]
set margin_x [snap $::env(FLOORPLAN_MARGIN) $site_width]
set margin_y [snap $::env(FLOORPLAN_MARGIN) $row_height]
initialize_floorplan -site $::env(FLOW_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tiles in one row, unflipped
# Each tile's corner lies on the tracks of the layers that carry its pins, M4 and M5 (0.048 um), so
# that its pins lie on the top's tracks: 6 nm off, the router found no access point on them
# (DRT-0073). The tile pitch is a multiple of that grid.
set grid $::env(FLOORPLAN_TILE_GRID)
if {abs($pitch / $grid - round($pitch / $grid)) > 1e-6} {
  error "the tile pitch $pitch um is off the $grid um grid of the tile pins"
}
set index 0
foreach tile $order {
  $tile setOrient R0
  $tile setLocation [expr {round([snap [expr {$zone + $index * $pitch}] $grid] * $dbu)}] \
    [expr {round([snap $band $grid] * $dbu)}]
  $tile setPlacementStatus FIRM
  incr index
}

# Channels take buffers only. Logic that the placer puts there belongs to the far edge of a tile,
# which it reaches only around the tile, since the tiles block M1 to M6.
for {set index 0} {$index < $count - 1} {incr index} {
  set west [[lindex $order $index] getBBox]
  set east [[lindex $order $index+1] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}

puts [format "floorplan: die %.3f x %.3f um, %d tiles at a pitch of %.3f um" $die_width $die_height $count $pitch]
puts [format "floorplan: zones %.3f um, channels %.3f um, bands %.3f um wide" $zone $channel $band]
