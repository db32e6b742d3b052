source flow/platform.tcl

set out $::env(FLOW_BUILD)/handoff
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "hand-off constraints are written with one corner loaded, not $corners"
}

read_db $::env(FLOW_BUILD)/final/final.odb
read_spef $::env(FLOW_BUILD)/final/final.spef
set ::clock_tree_built 1

# Each port budget is written against the clock pin of the register nearest the mean arrival at the
# loaded corner, which differs between corners, so every corner gets constraints of its own.
foreach mode {func shift} {
  read_constraints constraints/$::env(DESIGN_NAME)_$mode.sdc
  write_sdc -no_timestamp $out/$::env(DESIGN_NAME)_${mode}_$corner.sdc
}
