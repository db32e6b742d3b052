# Insertion from the clock pin to the registers and skew at ss, hold skew at ff, and slack. The
# tool's skew includes the clock gates' enable checks. Given the stage's database and parasitics as
# written, the slack comes from report_corners instead of the loaded timer.
proc report_tree {stage when {files {}}} {
  report_clock_latency -scenes ss -digits 1
  report_clock_skew -setup -scenes ss -digits 1
  report_clock_skew -hold -scenes ff -digits 1
  puts [format "%s: mean clock arrival %s, %.1f ps at ss, %.1f ps at ff" \
    $stage $when [mean_clock_arrival core_clk ss] [mean_clock_arrival core_clk ff]]
  if {[llength $files]} {
    report_corners $stage $when {*}$files
    return
  }
  puts [format "%s: setup at ss %s, worst %.1f ps, total %.1f ps" $stage $when \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
  puts [format "%s: hold at ff %s, worst %.1f ps, total %.1f ps" $stage $when \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

# slack of each mode at each corner
# Sign-off times each mode at each corner in a session of its own, and counts that corner's port
# budgets from the register nearest the mean arrival there. With both corners loaded the budgets
# count from one register for both, since the timer keeps one reference pin for a port's -max and
# -min delays alike: on run R1b's final database setup at ss read 1.5 ps worse than sign-off, and hold
# at ff from the engine response ports 0.9 ps worse. So each mode and corner gets a session of its
# own here too (flow/corner_timing.tcl).
proc report_corners {stage when odb spef} {
  foreach corner {ss ff} {
    foreach mode {func shift} {
      exec env FLOW_CORNERS=$corner CORNER_STAGE=$stage CORNER_WHEN=$when CORNER_MODE=$mode CORNER_ODB=$odb \
        CORNER_SPEF=$spef openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/corner_timing.tcl \
        >@stdout 2>@stderr
    }
  }
}
