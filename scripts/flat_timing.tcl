set check "flat timing"
source scripts/flat_design.tcl

set failures 0
proc fail {message} {
  puts "flat timing: FAIL, $message"
  incr ::failures
}

file mkdir $::env(FLAT_WORK)
set stem $::env(FLAT_WORK)/flat_timing_${top}_${mode}_$corner

# register clocks
# The gate or port that drives a clock pin, back through buffers and inverters, or nothing.
proc clock_source {pin} {
  while {1} {
    set driver ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        set driver [$edge from_pin]
      }
    }
    $edges finish
    if {$driver eq "" || [$driver is_top_level_port]} {
      return $driver
    }
    set cell [$driver instance]
    if {[get_property $cell is_clock_gate]} {
      return $driver
    }
    set library [$cell liberty_cell]
    if {$library eq "NULL" || !([$library is_buffer] || [$library is_inverter])} {
      return ""
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

proc gate_closed {gate} {
  foreach pin [get_pins -of_objects [$gate instance] -filter "direction == input"] {
    if {![sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] ne "0"} {
      return 0
    }
  }
  return 1
}

# Every register must take both edges of its clock, save those behind a clock gate whose enables
# are all held at 0, which never pulses. Arrivals are read only after a search, because reading
# them before one crashes the timer.
worst_slack -max
set closed {}
set lacking {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_min_rise] ne "INF" && [get_property $pin arrival_min_fall] ne "INF"} {
    continue
  }
  set source [clock_source $pin]
  if {$source ne "" && ![$source is_top_level_port] && [gate_closed $source]} {
    lappend closed [get_full_name $pin]
  } else {
    lappend lacking [get_full_name $pin]
  }
}
if {[llength $closed]} {
  puts "flat timing: [llength $closed] registers behind clock gates held closed take no clock, the first [lindex $closed 0]"
}
if {[llength $lacking]} {
  fail "clock edges in $mode at $corner: [llength $lacking] registers lack one edge of their clock or both, the first [lindex $lacking 0]"
}

# whole design
foreach {delay kind} {max setup min hold} {
  set found [worst -path_delay $delay]
  if {![llength $found]} {
    fail "$kind in $mode at $corner: no constrained path"
    continue
  }
  lassign $found slack path
  puts "flat timing: $kind, worst $path"
  if {$slack < 0} {
    fail "$kind in $mode at $corner: $path"
  }
  report_checks -path_delay $delay -group_path_count 20 -fields {slew capacitance fanout input_pin} \
    -digits 1 > $stem.$kind.rpt
}

# boundary paths
set boundary [dict create setup {} hold {}]
puts [format "flat timing: %-20s %-7s %10s %10s" boundary side "setup ps" "hold ps"]
foreach {instance direction setup hold} [boundary_paths $stem] {
  set row {}
  foreach kind {setup hold} found [list $setup $hold] {
    if {![llength $found]} {
      fail "$kind in $mode at $corner: no constrained path through the ${direction}s of [tile_name $instance]"
      lappend row -
      continue
    }
    lappend row [format %.1f [lindex $found 0]]
    set least [dict get $boundary $kind]
    if {![llength $least] || [lindex $found 0] < [lindex $least 0]} {
      dict set boundary $kind $found
    }
  }
  puts [format "flat timing: %-20s %-7s %10s %10s" [tile_name $instance] ${direction}s {*}$row]
}
dict for {kind found} $boundary {
  if {![llength $found]} {
    continue
  }
  lassign $found slack path
  puts "flat timing: $kind on boundary paths, worst $path"
  if {$slack < 0} {
    fail "$kind on a boundary path in $mode at $corner: $path"
  }
}

if {$failures} {
  exit 1
}
puts "flat timing: pass, $top in $mode at $corner"
