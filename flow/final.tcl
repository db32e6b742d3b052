source flow/platform.tcl
source flow/clock_report.tcl

set out $::env(FLOW_BUILD)/final

# the routed database, or the one that an ECO made from it
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
read_db $::env(FLOW_BUILD)/$source/$source.odb
setup_design

# fill
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::env(FINAL_PHYSICAL_CELLS) $out/final.v

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
write_spef $out/final.spef
read_spef_per_corner $out/final.spef

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# reports
report_tree final "after routing" [list $out/final.odb $out/final.spef]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "final: cells and taps %.1f um2 over a core of %.1f um2, utilization %.1f%%" \
  $area $core_area [expr {100.0 * $area / $core_area}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
