source flow/platform.tcl
source scripts/timing_procs.tcl

# one mode at one corner, on a stage's database and parasitics as written
set check $::env(CORNER_STAGE)
set corner [lindex $corners 0]
set mode $::env(CORNER_MODE)
# The two clocks are asynchronous and their crossings are bounded by set_max_delay.
suppress_message STA 1010
read_db $::env(CORNER_ODB)
read_spef $::env(CORNER_SPEF)

set ::clock_tree_built 1
trace add execution source leave narrow_reference
read_constraints constraints/$::env(DESIGN_NAME)_$mode.sdc
trace remove execution source leave narrow_reference
set_propagated_clock [all_clocks]
open_held_gates
report_references

# figures and paths
puts [format "%s: %s at %s %s, setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
  $check $mode $corner $::env(CORNER_WHEN) [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
set out [file dirname $::env(CORNER_ODB)]
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout input_pin} -digits 1 > $out/hold_${mode}_$corner.rpt
