source flow/platform.tcl

set out $::env(FLOW_BUILD)/global_place

read_db $::env(FLOW_BUILD)/grid/grid.odb
setup_design
read_constraints $::env(FLOW_SDC)

source flow/scan_swap.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source $::env(PLACE_SCAN_STITCH)
global_connect

estimate_parasitics -placement
puts [format "global place: setup at ss, worst %.1f ps, total %.1f ps" [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]

if {[info exists ::env(PLACE_REPORT)]} {
  source $::env(PLACE_REPORT)
}

write_db $out/global_place.odb
write_sdc -no_timestamp $out/global_place.sdc
