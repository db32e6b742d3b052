set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles [$inst getBBox]
  }
}
set tiles [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tiles]
set tile_pitch [expr {double([[lindex $tiles 1] xMin] - [[lindex $tiles 0] xMin]) / $dbu}]
set channel_middle [expr {([[lindex $tiles 0] xMax] + [[lindex $tiles 1] xMin]) / 2.0 / $dbu}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails in the zones, channels and bands
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 straps, one pair in the middle of each channel; over the tiles they cross the M6 supply pins
set strap_width 0.544
set strap_pitch [expr {$tile_pitch / $::env(GRID_TILE_STRAPS)}]
set strap_offset [expr {fmod($channel_middle - 1.5 * $strap_width - $core_left, $strap_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_width -pitch $strap_pitch -offset $strap_offset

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
source $::env(GRID_PREPLACE)
