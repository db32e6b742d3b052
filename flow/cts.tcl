source flow/platform.tcl
source flow/clock_report.tcl
source flow/clock_split.tcl

set out $::env(FLOW_BUILD)/cts

read_db $::env(FLOW_BUILD)/place/place.odb
setup_design
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# clock gates in the flavour of the tree
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  replace_cell $gate $::env(CTS_GATE)
}

# clock tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
if {[info exists ::env(CTS_LEAF_REACH)]} {
  relay_far_sinks cts $::env(CTS_LEAF_REACH)
  global_connect
}
detailed_placement

# scan chains by leaf
if {[info exists ::env(CTS_SCAN_ORDER)] && $::env(CTS_SCAN_ORDER) ne ""} {
  source $::env(CTS_SCAN_ORDER)
}
estimate_parasitics -placement

# constraints against the built tree
# The port budgets count from the mean clock arrival, which exists only once the tree does, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_tree cts "after the tree"

# timing repair at both corners
# The kit's delay cells are barred as weak drives, but they pad hold on the inputs, whose minimum
# delay is 0 against the mean clock arrival, at a quarter of the buffers.
unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
repair_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out/cts.odb
write_sdc -no_timestamp $out/cts.sdc

# reports
report_design_area
report_tree cts "after repair"
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
