source flow/platform.tcl
source flow/clock_report.tcl
source flow/hold_cells.tcl

set out $::env(FLOW_BUILD)/global_route

read_db $::env(FLOW_BUILD)/cts/cts.odb
setup_design
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]

# Per-layer adjustments, where a level sets them, replace the common one (flow/pip_tile.mk).
if {[info exists ::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GLOBAL_ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# global route
global_route -congestion_report_file $out/congestion.rpt -verbose {*}$::env(GLOBAL_ROUTE_OPTIONS)
estimate_parasitics -global_routing
report_tree global_route "before repair"

# repair on the routed estimates
# Extraction after detailed routing reads slews about a tenth above these estimates, so the
# electrical repair keeps a margin.
repair_design -slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN) -cap_margin $::env(GLOBAL_ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_design.rpt {*}$::env(GLOBAL_ROUTE_OPTIONS)
estimate_parasitics -global_routing

repair_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
size_hold_cells $::env(REPAIR_HOLD_MARGIN) $::env(REPAIR_SETUP_MARGIN) 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_timing.rpt {*}$::env(GLOBAL_ROUTE_OPTIONS)
estimate_parasitics -global_routing

# Legalization and rerouting lengthen some nets again. The second electrical repair splits their
# loads, which can speed up a short path behind it, so hold is repaired once more.
repair_design -slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN) -cap_margin $::env(GLOBAL_ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_OPTIONS)
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
size_hold_cells $::env(REPAIR_HOLD_MARGIN) $::env(REPAIR_SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_hold.rpt {*}$::env(GLOBAL_ROUTE_OPTIONS)
check_placement -verbose
estimate_parasitics -global_routing

write_db $out/global_route.odb
write_sdc -no_timestamp $out/global_route.sdc

# reports
report_design_area
report_tree global_route "after repair"
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
