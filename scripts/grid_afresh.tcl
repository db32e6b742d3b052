# The top's grid is taken off a database and laid again by the grid stage's procedure, on the
# database's own placement. The egress registers already stand in their slots, so the grid strategy's
# placement of them is left out (GRID_PREPLACE). The routing is left as it was, so the new straps may
# overlap some of its wires, which the drop analysis does not see.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set ::env(GRID_PREPLACE) /dev/null
source $::env(GRID_STRATEGY)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
