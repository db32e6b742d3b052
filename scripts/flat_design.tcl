# The kit's slow and fast views differ in a few arcs of XOR and half-adder cells, and give timing
# groups from output ports; both only warn.
suppress_msg 1111 1212
# The two clocks are asynchronous and their crossings are bounded by set_max_delay, so the timer's
# note that they share no period is left out.
suppress_msg 1010

source scripts/timing_procs.tcl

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

# boundary paths
# A boundary path crosses a tile port: tile to tile, the ingress into tile 0, tile 7 into the egress,
# and the bands into the tiles and back. Each tile's inputs and outputs are searched apart, and the
# five worst paths of each search go to STEM.boundary_setup.rpt and STEM.boundary_hold.rpt. The
# result holds, for each tile and side, the worst setup and hold that worst finds.
proc boundary_paths {stem} {
  file delete $stem.boundary_setup.rpt $stem.boundary_hold.rpt
  set found {}
  foreach instance $::tiles {
    foreach direction {input output} {
      set ports [tile_ports $instance $direction]
      lappend found $instance $direction
      foreach {delay kind} {max setup min hold} {
        lappend found [worst -through $ports -path_delay $delay]
        report_checks -through $ports -path_delay $delay -group_path_count 5 -digits 1 >> $stem.boundary_$kind.rpt
      }
    }
  }
  return $found
}

# parasitics
set files [list {} $::env(FLAT_TOP_SPEF)]
if {!$alone} {
  foreach instance $tiles {
    lappend files $instance $::env(FLAT_TILE_SPEF)
  }
}
read_parasitics $top $files

# constraints
# The port budgets count from the mean arrival of the built tree. Any warning stops the session,
# so that a name that matches nothing in the flat netlist is an error.
set ::clock_tree_built 1
trace add execution source leave narrow_reference
sta::redirect_string_begin
set failed [catch {read_sdc $::env(FLAT_SDC)} message]
set log [sta::redirect_string_end]
trace remove execution source leave narrow_reference
puts -nonewline $log
if {$failed} {
  stop "$::env(FLAT_SDC): $message"
}
if {[regexp -line {^Warning.*$} $log warning]} {
  stop "$::env(FLAT_SDC): $warning"
}
set_propagated_clock [all_clocks]

open_held_gates

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

report_references

puts [format "%s: %s in %s at %s, %d leaf cells, tiles %d" $check $top $mode $corner \
  [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]] [llength $tiles]]
