# procs of the timing scripts, in sta and openroad alike; check names the calling script in every line
proc stop {message} {
  puts "$::check: FAIL, $message"
  exit 1
}

# parasitics
# Every driver with a load must be annotated in full. Those that are not are counted for each tile
# and for the top's own nets, so that a SPEF read for the wrong level or instance shows where it
# missed. Drivers of no load (unread input bits) have no wire to extract and are left out.
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $report] || ![regexp {Found \d+ partially unannotated} $report]} {
    stop "no summary from report_parasitic_annotation"
  }
  set none {}
  set part {}
  foreach line [split $report \n] {
    if {[string match "Found * partially *" $line]} {
      set section part
    } elseif {[string match "Found * unannotated drivers*" $line]} {
      set section none
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      lappend $section [string map {\\ {}} $pin]
    }
  }
  return [list $none $part]
}

proc loaded {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    return 1
  }
  set net [$driver net]
  if {$net eq "NULL" && [$driver is_top_level_port]} {
    set net [[$driver term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [get_property $pin direction]
    if {$pin ne $driver && (([$pin is_leaf] && $direction ne "output")
                            || ([$pin is_top_level_port] && $direction ne "input"))} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

# Reads the SPEF files, pairs of an instance path (empty for the top itself) and a file, and stops
# unless every driver with a load is then annotated in full.
proc read_parasitics {top files} {
  set drivers [llength [lindex [annotation] 0]]
  foreach {instance file} $files {
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
  lassign [annotation] none part
  set missing [concat $part [lmap pin $none {expr {[loaded $pin] ? $pin : [continue]}}]]
  puts [format "%s: parasitics on %d of %d drivers, %d in part, %d without a load left out" $::check \
    [expr {$drivers - [llength $none] - [llength $part]}] $drivers [llength $part] \
    [expr {[llength $none] + [llength $part] - [llength $missing]}]]
  if {![llength $missing]} {
    return
  }
  set regions [dict create]
  foreach pin $missing {
    set region $top
    foreach {instance file} $files {
      if {$instance ne "" && [string first $instance/ $pin] == 0} {
        set region $instance
      }
    }
    dict lappend regions $region $pin
  }
  dict for {region pins} $regions {
    puts "$::check: FAIL, parasitics: [llength $pins] drivers in $region lack them, the first [lindex $pins 0]"
  }
  stop "parasitics: [llength $missing] of $drivers drivers lack them in full"
}

# clock gates held open
# A constant 1 on an ICG's ENA or SE disables the cell's unconditional CLK to GCLK arc in the
# timer, which keeps only a conditional falling arc, or none where the other enable is held at 0.
# The registers behind the gate then take no rising edge and go untimed. In shift mode scan_en
# holds every gate open this way. The constants on such a gate's enables are set to unknown for
# the timer, and the gate passes both edges as it does in silicon. The timer's note that these
# differ from the propagated values is left out. It runs once a session: the port budget reference
# opens the gates while the constraints are read, and a later call finds them open.
proc open_held_gates {} {
  if {[info exists ::gates_opened]} {
    return
  }
  set ::gates_opened 1
  set held 0
  set constants {}
  foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
    set values {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      dict set values $pin [sta::pin_sim_logic_value $pin]
    }
    if {"1" in [dict values $values]} {
      incr held
      dict for {pin value} $values {
        if {$value in {0 1}} {
          lappend constants $pin
        }
      }
    }
  }
  suppress_msg 1521
  if {[llength $constants]} {
    set_logic_dc $constants
  }
  puts "$::check: $held clock gates held open, their enables set to unknown for the timer"
}

# port budget reference
# at_mean_arrival of /opt/signoff/sdc.tcl counts the port budgets from the register nearest the
# mean arrival of those that ::clock_arrival::latencies returns. While the constraints are read,
# latencies is wrapped each time that file is sourced, so that it returns the registers sign-off
# counts: the held gates are opened first, or in shift the registers behind them have no arrival,
# and the registers inside tile instances are left out, since sign-off times the tiles by their
# Liberty.
proc narrow_reference {command code result op} {
  if {$code != 0 || [file normalize [lindex $command end]] ne "/opt/signoff/sdc.tcl"} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    open_held_gates
    set top [sta::top_instance]
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[[$pin instance] parent] eq $top} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}

# The register each clock's port budgets count from, with its early and late clock arrival, where
# the hold and setup paths from the ports start. Arrivals are read only after a search, because
# reading them before one crashes the timer.
proc report_references {} {
  worst_slack -max
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts [format "%s: %s port budgets count from %s, %.1f ps early, %.1f ps late" $::check \
      [lindex [split $key ,] 0] [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
}

# The worst slack of a search and its path, or nothing when it finds no constrained path. Path ends
# live only until the next search, so they are read at once.
proc worst {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set path [$path_end path]
      set start [get_full_name [[$path start_path] pin]]
      set worst [list $slack [format "%.1f ps, %s to %s" $slack $start [get_full_name [$path_end pin]]]]
    }
  }
  return $worst
}
