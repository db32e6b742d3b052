# Insertion from the clock pin to the registers and skew at ss, hold skew at ff, and slack. The
# tool's skew includes the clock gates' enable checks.
proc report_tree {stage when} {
  report_clock_latency -scenes ss -digits 1
  report_clock_skew -setup -scenes ss -digits 1
  report_clock_skew -hold -scenes ff -digits 1
  puts [format "%s: mean clock arrival %s, %.1f ps at ss, %.1f ps at ff" \
    $stage $when [mean_clock_arrival core_clk ss] [mean_clock_arrival core_clk ff]]
  puts [format "%s: setup at ss %s, worst %.1f ps, total %.1f ps" $stage $when \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
  puts [format "%s: hold at ff %s, worst %.1f ps, total %.1f ps" $stage $when \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}
