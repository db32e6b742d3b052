set check "clock skew"
source scripts/flat_design.tcl

# limits, ps
set insertion_limit 595
set trunk_limit 310
set tile_limit 350
set skew_limit 100
set handoff_limit 25

set failures 0
proc fail {message} {
  puts "clock skew: FAIL, $message"
  incr ::failures
}

# The mean of the early and late arrival of the clock's rising edge at a pin, which takes the
# derates out, or nothing where that edge does not arrive.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $::clock \\^ \\(clock prop\\)" [$path tag]]} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    return ""
  }
  set mean [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [sta::time_sta_ui $mean]
}

# registers
# Arrivals are read from the timer's paths, which a slack query brings up to date.
worst_slack -max
set arrivals [dict create]
set unclocked {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set arrivals [get_full_name [$pin instance]] $time
  }
}
# A register behind a clock gate whose enable is a constant 0 (tile 0's response registers) takes
# no edge at all. It is listed, and left out of the figures.
if {[llength $unclocked]} {
  puts "clock skew: [llength $unclocked] registers take no edge of $clock, the first [lindex $unclocked 0]"
}
if {![dict size $arrivals]} {
  stop "no register on $clock"
}

# insertion and skew over the whole array
set times [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $times 0 1] earliest early
lassign [lrange $times end-1 end] latest late
puts [format "clock skew: %d registers on %s" [dict size $arrivals] $clock]
puts [format "clock skew: insertion from %s to any register %.1f ps (limit %d), at %s" $clock $late \
  $insertion_limit $latest]
puts [format "clock skew: skew %.1f ps (limit %d), from %.1f ps at %s" [expr {$late - $early}] $skew_limit \
  $early $earliest]
if {$late > $insertion_limit} {
  fail [format "insertion %.1f ps from %s to %s, over %d" $late $clock $latest $insertion_limit]
}
if {$late - $early > $skew_limit} {
  fail [format "skew %.1f ps between %s and %s, over %d" [expr {$late - $early}] $earliest $latest $skew_limit]
}

# tiles
# A tile's pin arrival is taken at the output of the cell that drives the pin, so the wire to the
# pin counts in the tile's insertion, as it does when the tile is timed alone from its port.
proc pin_arrival {instance} {
  if {$instance eq ""} {
    return [arrival [sta::find_pin $::clock]]
  }
  set net [get_nets -of_objects [sta::find_pin $instance/$::clock]]
  set pins [$net connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port] || ([$pin is_leaf] && [get_property $pin direction] eq "output")} {
      set driver $pin
    }
  }
  $pins finish
  if {$driver eq ""} {
    stop "no driver of the clock pin of $instance"
  }
  return [arrival $driver]
}

puts [format "clock skew: %-20s %10s %10s %10s" tile "pin ps" "latest ps" "insertion"]
foreach instance $tiles {
  set pin [pin_arrival $instance]
  if {$pin eq ""} {
    fail "$clock does not reach the clock pin of [tile_name $instance]"
    continue
  }
  set latest ""
  dict for {register time} $arrivals {
    if {($instance eq "" || [string first $instance/ $register] == 0) && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  if {$latest eq ""} {
    fail "no register on $clock in [tile_name $instance]"
    continue
  }
  set insertion [expr {$latest - $pin}]
  puts [format "clock skew: %-20s %10.1f %10.1f %10.1f" [tile_name $instance] $pin $latest $insertion]
  if {$pin > $trunk_limit} {
    fail [format "%s pin arrival %.1f ps, over the trunk's %d" [tile_name $instance] $pin $trunk_limit]
  }
  if {$insertion > $tile_limit} {
    fail [format "%s insertion %.1f ps from its pin, over %d" [tile_name $instance] $insertion $tile_limit]
  }
}

# hand-offs
# Each figure pairs the launching and capturing register of every context path across the
# hand-off, so that it holds both tiles' own boundary latencies as well as their pin arrivals.
proc context_ports {instance direction} {
  set prefix [expr {$direction eq "input" ? "ctx_in_" : "ctx_out_"}]
  if {$instance ne ""} {
    set prefix $instance/$prefix
  }
  set ports {}
  foreach pin [tile_ports $instance $direction] {
    if {[string first $prefix [get_full_name $pin]] == 0} {
      lappend ports $pin
    }
  }
  return $ports
}

# The {launching capturing} registers of each path end of a search, and the port each path
# starts or ends at. Path ends live only until the next search, so they are read at once.
proc path_registers {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set start [[[$path_end path] start_path] pin]
    set end [$path_end pin]
    lappend found [list [get_full_name [$start instance]] [get_full_name [$end instance]] \
      [get_full_name $start] [get_full_name $end]]
  }
  return $found
}

set handoffs {}
if {$alone} {
  # Alone, a hand-off is the tile's own S4 against the next tile's S0 with matched pin arrivals:
  # the register behind each output port is paired with those behind the input port of its name.
  set launching [dict create]
  foreach found [path_registers -to [context_ports {} output]] {
    lassign $found register - - port
    dict lappend launching [string range $port [string length ctx_out_] end] $register
  }
  set pairs {}
  foreach found [path_registers -from [context_ports {} input]] {
    lassign $found - register port
    set field [string range $port [string length ctx_in_] end]
    if {[dict exists $launching $field]} {
      foreach start [dict get $launching $field] {
        lappend pairs [list $start $register]
      }
    }
  }
  lappend handoffs "$tile to the next $tile" $pairs
} else {
  set first [lindex $tiles 0]
  set last [lindex $tiles end]
  lappend handoffs "ingress to $first" [path_registers -through [context_ports $first input]]
  # The ports of adjacent tiles share a net, which a search can pass through only once.
  foreach from [lrange $tiles 0 end-1] to [lrange $tiles 1 end] {
    set pairs {}
    foreach found [path_registers -through [context_ports $from output]] {
      if {[string first $to/ [lindex $found 1]] == 0} {
        lappend pairs $found
      }
    }
    lappend handoffs "$from to $to" $pairs
  }
  lappend handoffs "$last to egress" [path_registers -through [context_ports $last output]]
}

puts "clock skew: hand-offs, launching minus capturing register arrival"
puts [format "clock skew: %-40s %6s %10s %10s" hand-off pairs "least ps" "most ps"]
foreach {handoff pairs} $handoffs {
  set differences {}
  foreach pair $pairs {
    lassign $pair start end
    if {[dict exists $arrivals $start] && [dict exists $arrivals $end]} {
      lappend differences [expr {[dict get $arrivals $start] - [dict get $arrivals $end]}]
    }
  }
  if {![llength $differences]} {
    fail "no register pair on $clock across the hand-off $handoff"
    continue
  }
  set least [tcl::mathfunc::min {*}$differences]
  set most [tcl::mathfunc::max {*}$differences]
  puts [format "clock skew: %-40s %6d %10.1f %10.1f" $handoff [llength $differences] $least $most]
  set worst [expr {max(-$least, $most)}]
  if {$worst > $handoff_limit} {
    fail [format "hand-off %s, launching and capturing registers %.1f ps apart, over %d" $handoff $worst \
      $handoff_limit]
  }
}

if {$failures} {
  exit 1
}
puts "clock skew: pass, $top in $mode at $corner"
