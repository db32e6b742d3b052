# The views' timing model, written by their own script with the parasitics that it extracts read
# into the timer. extract_parasitics alone leaves every driver unannotated, and the model is then
# written on pin loads alone. The parasitics are read again once the SDC has set its output loads to
# 0, since the timer keeps the load that it first reduced them with and would add the SDC's load to
# every point of the model's tables.
rename extract_parasitics extract_only
proc extract_parasitics {args} {
  extract_only {*}$args
  write_spef $::env(FLOW_BUILD)/views/extracted.spef
}
rename write_timing_model write_model
proc write_timing_model {args} {
  set_load 0 [all_outputs]
  read_spef $::env(FLOW_BUILD)/views/extracted.spef
  write_model {*}$args
}
source flow/views_timing.tcl
