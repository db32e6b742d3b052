source flow/platform.tcl

set out $::env(FLOW_BUILD)/place

read_db $::env(FLOW_BUILD)/global_place/global_place.odb
setup_design
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# port buffers and electrical repair
if {[info exists ::env(PLACE_INPUT_BUFFER)]} {
  set delay_cells [get_lib_cells */$::env(PLACE_INPUT_BUFFER)]
  unset_dont_use $delay_cells
  buffer_ports -inputs -buffer_cell $::env(PLACE_INPUT_BUFFER)
  set_dont_use $delay_cells
  buffer_ports -outputs
} else {
  buffer_ports -inputs -outputs
}
repair_design
global_connect

detailed_placement

# Legalization moves cells up to a few tens of microns where a block stands in the way, which can
# stretch a net past the slew limit again: repair once more and place what that adds.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

if {[info exists ::env(PLACE_REPORT)]} {
  source $::env(PLACE_REPORT)
}

write_db $out/place.odb
write_sdc -no_timestamp $out/place.sdc

# reports
report_design_area
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells without taps, SLVT %.1f%% of them" $cells [expr {100.0 * $slvt / $cells}]]
puts [format "place: setup at ss, worst %.1f ps, total %.1f ps" [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
puts [format "place: hold at ff, worst %.1f ps, total %.1f ps" [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# routability
set rounds {}
if {[info exists ::env(PLACE_ROUTE_ITERATIONS)]} {
  set rounds [list -congestion_iterations $::env(PLACE_ROUTE_ITERATIONS)]
}
global_route -allow_congestion -verbose {*}$rounds -congestion_report_file $out/congestion.rpt
