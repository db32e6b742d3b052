# The kit's slow and fast views differ in a few arcs of XOR and half-adder cells, and give timing
# groups from output ports; both only warn.
suppress_msg 1111 1212
# The two clocks are asynchronous and their crossings are bounded by set_max_delay, so the timer's
# note that they share no period is left out.
suppress_msg 1010

# check names the calling script in every line.
proc stop {message} {
  puts "$::check: FAIL, $message"
  exit 1
}

foreach name {FLAT_TOP FLAT_TILE FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set top $::env(FLAT_TOP)
set tile $::env(FLAT_TILE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set clock core_clk
# A tile timed alone (FLAT_TOP equal to FLAT_TILE) is its own top, and its ports are the boundary.
set alone [expr {$top eq $tile}]

set views FLOW_LIB_[string toupper $corner]
if {![info exists ::env($views)] || [string trim $::env($views)] eq ""} {
  stop "$views is not set"
}
set libraries $::env($views)

set netlists [list $::env(FLAT_TOP_NETLIST)]
set spefs [list $::env(FLAT_TOP_SPEF)]
if {!$alone} {
  foreach name {FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_TILE_COUNT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      stop "$name is not set"
    }
  }
  lappend netlists $::env(FLAT_TILE_NETLIST)
  lappend spefs $::env(FLAT_TILE_SPEF)
}
foreach file [concat $netlists $spefs $::env(FLAT_SDC) $libraries] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}

# one corner
# Each session loads the views of its own corner alone, so that no arc is taken from the other.
set tag _[string toupper $corner]_
foreach lib $libraries {
  if {[string first $tag [file tail $lib]] < 0} {
    stop "$lib is not a $corner view"
  }
  read_liberty $lib
}

# netlists
# The tile is read last, because a later module of the same name replaces an earlier one, and a
# top's netlist may hold an empty one for its block.
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  stop "$top does not link: a module or cell of its netlists is missing"
}

# tile instances
# Alone, the tile is named by an empty instance path.
if {$alone} {
  set tiles [list {}]
} else {
  set tiles {}
  foreach cell [get_cells -filter "ref_name == $tile" *] {
    lappend tiles [get_full_name $cell]
  }
  set tiles [lsort -dictionary $tiles]
  if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
    stop "$top holds [llength $tiles] instances of $tile, not $::env(FLAT_TILE_COUNT)"
  }
  foreach instance $tiles {
    if {![get_property [get_cells $instance] is_hierarchical]} {
      stop "$instance is not linked to the netlist of $tile"
    }
  }
}

proc tile_name {instance} {
  return [expr {$instance eq "" ? $::tile : $instance}]
}

# A tile's ports on one side, less its clock: the top's own ports when the tile is timed alone.
proc tile_ports {instance direction} {
  if {$instance eq ""} {
    return [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  }
  set ports {}
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"] {
    if {[get_full_name $pin] ne "$instance/$::clock"} {
      lappend ports $pin
    }
  }
  return $ports
}

proc tile_port {instance name} {
  return [sta::find_pin [expr {$instance eq "" ? $name : "$instance/$name"}]]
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

set drivers [llength [lindex [annotation] 0]]
read_spef $::env(FLAT_TOP_SPEF)
if {!$alone} {
  foreach instance $tiles {
    read_spef -path $instance $::env(FLAT_TILE_SPEF)
  }
}
lassign [annotation] none part
set missing [concat $part [lmap pin $none {expr {[loaded $pin] ? $pin : [continue]}}]]
puts [format "%s: parasitics on %d of %d drivers, %d in part, %d without a load left out" $check \
  [expr {$drivers - [llength $none] - [llength $part]}] $drivers [llength $part] \
  [expr {[llength $none] + [llength $part] - [llength $missing]}]]
if {[llength $missing]} {
  set regions [dict create]
  foreach pin $missing {
    set region $top
    foreach instance $tiles {
      if {$instance ne "" && [string first $instance/ $pin] == 0} {
        set region $instance
      }
    }
    dict lappend regions $region $pin
  }
  dict for {region pins} $regions {
    puts "$check: FAIL, parasitics: [llength $pins] drivers in $region lack them, the first [lindex $pins 0]"
  }
  stop "parasitics: [llength $missing] of $drivers drivers lack them in full"
}

# constraints
# The port budgets count from the mean arrival of the built tree. Any warning stops the session,
# so that a name that matches nothing in the flat netlist is an error.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(FLAT_SDC)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  stop "$::env(FLAT_SDC): $message"
}
if {[regexp -line {^Warning.*$} $log warning]} {
  stop "$::env(FLAT_SDC): $warning"
}
set_propagated_clock [all_clocks]

# clock gates held open
# A constant 1 on an ICG's ENA or SE disables the cell's unconditional CLK to GCLK arc in the
# timer, which keeps only a conditional falling arc, or none where the other enable is held at 0.
# The registers behind the gate then take no rising edge and go untimed. In shift mode scan_en
# holds every gate open this way. The constants on such a gate's enables are set to unknown for
# the timer, and the gate passes both edges as it does in silicon. The timer's note that these
# differ from the propagated values is left out.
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
puts "$check: $held clock gates held open, their enables set to unknown for the timer"

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

puts [format "%s: %s in %s at %s, %d leaf cells, tiles %d" $check $top $mode $corner \
  [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]] [llength $tiles]]
