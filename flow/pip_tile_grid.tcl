set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set pitch $::env(GRID_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps over the whole tile
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3

# M3 straps over the central column, halfway between the M5 pairs
lassign $::env(GRID_COLUMN) column_left column_right
set first [expr {int(ceil(($column_left * $core_width - 0.3 - $pitch / 2) / $pitch))}]
set last [expr {int(floor(($column_right * $core_width - 0.3 - $pitch / 2) / $pitch))}]
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.054 -pitch $pitch \
  -offset [expr {0.3 + $pitch / 2 + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]

# M6 straps, which are the tile's supply pins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
