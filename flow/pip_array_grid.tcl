set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach file $::env(FLOORPLAN_SOURCES) {
  source $file
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails in the zones, channels and bands
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# band straps (flow/pip_array_straps.tcl): M3 pairs halfway between the M7 pairs, and an M6 pair along
# each band, which joins them to the M7 straps
lassign $::env(GRID_BAND_M3) width spacing
lassign [band_pattern] offset pitch count
add_pdn_stripe -grid top -layer M3 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $count -snap_to_grid
set width $::env(GRID_BAND_M6)
set spacing [expr {[strap_um [[[lindex [$block getRows] 0] getSite] getHeight]] - $width}]
foreach offset [band_rows] {
  add_pdn_stripe -grid top -layer M6 -width $width -spacing $spacing -pitch [expr {2 * ($width + $spacing)}] \
    -offset $offset -number_of_straps 1 -snap_to_grid
}

# M7 straps in pairs; over the tiles they cross the M6 supply pins
lassign [strap_pattern] offset pitch
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_width -pitch $pitch -offset $offset
foreach offset [strap_zones] {
  add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_width -pitch $pitch -offset $offset \
    -number_of_straps 1
}

# M8 and M9 mesh, the rails in turn at the deck's widest strap and its spacing for long wires; the M9
# straps are the pins
lassign $::env(GRID_MESH) width spacing
lassign [mesh_offsets] offset_x offset_y
set pitch [expr {2 * ($width + $spacing)}]
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset_y
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset_x

# vias
# pdngen packs cuts closer than the kit's deck allows, so the stacks and the connections above M6 set a
# cut pitch, and those from M6 to M7 the one that the deck's V6 rules need.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined at their M6 pins
define_pdn_grid -name tiles -macro -cells $::env(FLOORPLAN_TILE) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# scan flops and egress registers
# The egress registers are placed here, as the scan flops they become, so every flop is swapped at
# this stage and global placement finds none left to swap.
source flow/scan_swap.tcl
foreach file $::env(GRID_PREPLACE) {
  source $file
}
