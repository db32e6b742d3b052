source flow/platform.tcl

set out $::env(FLOW_BUILD)/abstract
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "a timing model is written with one corner loaded, not $corners"
}

read_db $out/abstract.odb
setup_design

# The drivers' file is skipped: write_timing_model would count the driving cell into every arc.
rename source source_file
proc source {file args} {
  if {![string match *_drive.sdc $file]} {
    uplevel 1 [list source_file $file {*}$args]
  }
}
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
rename source {}
rename source_file source
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$corner.lib
