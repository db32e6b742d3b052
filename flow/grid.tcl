set out $::env(FLOW_BUILD)/grid

read_db $::env(FLOW_BUILD)/floorplan/floorplan.odb

# supply connections, kept in the database for every later stage
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(GRID_STRATEGY)
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/grid.odb
