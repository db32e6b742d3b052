# Moves a context output port 1.08 um (four rows) above the row of the egress register that drives it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port [$block findBTerm {ctx_out_data[3]}]
set box [$port getBBox]
set x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 1.08}]
place_pin -pin_name [$port getName] -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
