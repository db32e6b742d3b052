set check liberty
source scripts/timing_procs.tcl

foreach name {DESIGN_NAME FLOW_CORNERS FLOW_SDC LIBERTY_ODB LIBERTY_SPEF LIBERTY_INPUTS LIBERTY_OUTPUTS LIBERTY_LOADS
              LIBERTY_TIMING} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
  stop "one corner a session, not $corner"
}
foreach file [list $::env(LIBERTY_ODB) $::env(LIBERTY_SPEF) $::env(FLOW_SDC)] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}
set clock core_clk

source flow/platform.tcl
read_db $::env(LIBERTY_ODB)
read_parasitics $::env(DESIGN_NAME) [list {} $::env(LIBERTY_SPEF)]

# constraints, as the views read them
# The drivers' file is left out, so that each input switches with an ideal edge, as in the model.
rename source source_file
proc source {file args} {
  if {![string match *_drive.sdc $file]} {
    uplevel 1 [list source_file $file {*}$args]
  }
}
set ::clock_tree_built 1
set failed [catch {read_constraints $::env(FLOW_SDC)} message]
rename source {}
rename source_file source
if {$failed} {
  stop $message
}
# write_timing_model leaves the SDC's derates out of the model, so they are left out here as well.
unset_timing_derate

set table [open $::env(LIBERTY_TIMING) w]
proc record {kind pin edge load value where} {
  puts $::table [join [list $kind $pin $edge $load [format %.3f $value] $where] \t]
}

# inputs
# Setup is the latest data delay from the port to a register plus its setup time, less that
# register's early clock delay from the clock port; hold is the late clock delay plus the hold
# time, less the earliest data delay. The input delays of the SDC are taken off the arrivals, so
# that the data leaves the port at 0.
foreach name $::env(LIBERTY_INPUTS) {
  set port [get_ports $name]
  foreach edge {rise fall} {
    foreach {delay kind} {max setup min hold} {
      set worst ""
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 1] {
        if {![$path_end is_check]} {
          continue
        }
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set clock_delay [$path_end target_clk_delay]
        set margin [$path_end margin]
        set value [sta::time_sta_ui [expr {$kind eq "setup" ? $data + $margin - $clock_delay
                                                              : $clock_delay + $margin - $data}]]
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set where [get_full_name [$path_end pin]]
        }
      }
      if {$worst eq ""} {
        stop "no $kind check on a path from $name ($edge)"
      }
      record $kind $name $edge - $worst $where
    }
  }
}

# outputs
# The delay from the clock's rising edge at its port to the output, at each load of the model's
# table. A load set after the parasitics are read is timed as the load that they were first reduced
# with, so they are read again after each. The model holds the late delay alone, and the early one
# is recorded beside it.
set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
foreach load $::env(LIBERTY_LOADS) {
  set_load $load [get_ports $::env(LIBERTY_OUTPUTS)]
  read_spef $::env(LIBERTY_SPEF)
  foreach name $::env(LIBERTY_OUTPUTS) {
    foreach edge {rise fall} {
      foreach {delay kind} {max output min output_early} {
        set path_end [lindex [find_timing_paths -${edge}_to [get_ports $name] -path_delay $delay] 0]
        if {$path_end eq ""} {
          stop "no path to $name ($edge)"
        }
        record $kind $name $edge $load [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $edge_time}] \
          [get_full_name [[[$path_end path] start_path] pin]]
      }
    }
  }
}

# clock insertion
# The earliest and the latest arrival of each edge of the clock at a register, clock gates aside.
set registers {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend registers $pin
  }
}
worst_slack -max
foreach edge {rise fall} {
  set offset [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  foreach {side kind} {min insertion_min max insertion_max} {
    set extreme ""
    foreach pin $registers {
      set time [get_property $pin arrival_${side}_$edge]
      if {$time eq "INF" || $time eq "-INF"} {
        continue
      }
      if {$extreme eq "" || ($side eq "min" ? $time < $extreme : $time > $extreme)} {
        set extreme $time
        set where [get_full_name $pin]
      }
    }
    if {$extreme eq ""} {
      stop "no register takes the $edge edge of $clock"
    }
    record $kind $clock $edge - [expr {$extreme - $offset}] $where
  }
}
close $table
puts "$check: timing at $corner written to $::env(LIBERTY_TIMING)"
