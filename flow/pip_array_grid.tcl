set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
foreach file $::env(FLOORPLAN_SOURCES) {
  source $file
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails in the zones, channels and bands
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 straps in pairs (flow/pip_array_straps.tcl); over the tiles they cross the M6 supply pins
lassign [strap_pattern] strap_offset strap_pitch
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset [strap_east_zone] \
  -number_of_straps 1

# M8 and M9 mesh, the two rails alternating; the M9 straps are the pins
# M9 carries each rail every bump pitch, under its bumps. M8 carries each rail every half pitch: at a
# full pitch the M7 straps over a tile carried current 25 to 35 um to the next M8 strap of their rail,
# and the drop down to them was 3.1 to 3.6% of the supply, against the top's 2%.
set bump $::env(GRID_BUMP_PITCH)
set mesh_width 1.6
set mesh_offset [expr {fmod($core_height / 2, $bump / 4.0) - $mesh_width / 2}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$bump / 4.0 - $mesh_width}] -pitch [expr {$bump / 2.0}] \
  -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$bump / 2.0 - $mesh_width}] -pitch $bump \
  -offset [expr {$bump / 4.0}]

# vias
# pdngen packs cuts above M6 closer than the kit's deck allows, so those connections set a cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined at their M6 pins
define_pdn_grid -name tiles -macro -cells $::env(FLOORPLAN_TILE) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# scan flops and egress registers
# The egress registers are placed here, as the scan flops they become, so every flop is swapped at
# this stage and global placement finds none left to swap.
source flow/scan_swap.tcl
foreach file $::env(GRID_PREPLACE) {
  source $file
}
