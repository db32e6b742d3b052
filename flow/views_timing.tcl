source flow/platform.tcl

set out $::env(FLOW_BUILD)/views
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "a timing model is written with one corner loaded, not $corners"
}

read_db $out/views.odb
setup_design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FINAL_RC_RULES)
write_spef $out/views_$corner.spef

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

# The extraction alone leaves the drivers unannotated, so its parasitics are read back. They are read
# once the outputs carry no load, since the timer keeps the load that it first reduces a net with,
# and the constraints' output load would then stand in every point of the model's tables.
set_load 0 [all_outputs]
read_spef $out/views_$corner.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $out/$::env(DESIGN_NAME)_$corner.lib
