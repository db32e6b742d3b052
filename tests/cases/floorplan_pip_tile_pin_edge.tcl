set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port [$block findBTerm {ctx_in_data[0]}]
set box [$port getBBox]
set x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 0.096}]
place_pin -pin_name [$port getName] -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
