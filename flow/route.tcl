source flow/platform.tcl

set out $::env(FLOW_BUILD)/route

read_db $::env(FLOW_BUILD)/global_route/global_route.odb
setup_design

# detailed route
# The router takes its layers from the global route's, so signals stay under the layers that the
# level above uses over the block.
detailed_route -output_drc $out/drc.rpt -verbose 1

write_db $out/route.odb

# reports
set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $violations violations left by the router"
report_wire_length -summary -detailed_route
