set check "timing hand-off"

# A session times one mode at one corner: a level from its final database and parasitics, with its
# blocks by their Liberty, in openroad; or, with HANDOFF_FLAT set, the top flat with each tile's own
# netlist and parasitics, in sta.
if {[info exists ::env(HANDOFF_FLAT)] && $::env(HANDOFF_FLAT)} {
  source scripts/flat_design.tcl
  set level ${top}_flat
  set work $::env(FLAT_WORK)
} else {
  source scripts/timing_procs.tcl
  foreach name {DESIGN_NAME FLOW_CORNERS HANDOFF_MODE HANDOFF_ODB HANDOFF_SPEF HANDOFF_WORK} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      stop "$name is not set"
    }
  }
  set top $::env(DESIGN_NAME)
  set corner $::env(FLOW_CORNERS)
  set mode $::env(HANDOFF_MODE)
  set sdc constraints/${top}_$mode.sdc
  if {[llength $corner] != 1} {
    stop "one corner a session, not $corner"
  }
  foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $sdc] {
    if {![file isfile $file]} {
      stop "missing $file"
    }
  }

  source flow/platform.tcl
  # The two clocks are asynchronous and their crossings are bounded by set_max_delay.
  suppress_message STA 1010
  read_db $::env(HANDOFF_ODB)
  read_parasitics $top [list {} $::env(HANDOFF_SPEF)]

  set ::clock_tree_built 1
  trace add execution source leave narrow_reference
  if {[catch {read_constraints $sdc} message]} {
    stop $message
  }
  trace remove execution source leave narrow_reference
  set_propagated_clock [all_clocks]
  open_held_gates
  report_references
  set level $top
  set work $::env(HANDOFF_WORK)
}
file mkdir $work
set stem $work/${level}_${mode}_$corner

proc slack {found} {
  if {![llength $found]} {
    return -
  }
  return [format %+.1f [lindex $found 0]]
}

# Endpoints of a group with negative slack, each counted once.
proc failing {group delay} {
  set pins [dict create]
  foreach path_end [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end slack] < 0} {
      dict set pins [get_full_name [$path_end pin]] 1
    }
  }
  return [dict size $pins]
}

# path groups
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 1 \
  > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 1 \
  > $stem.hold.rpt

set format "%-15s %-6s %-6s %-13s %9s %9s %14s %13s"
set rows [open $stem.groups w]
puts $rows [format $format level mode corner group "setup ps" "hold ps" "setup failing" "hold failing"]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set setup [worst -path_group [list $group] -path_delay max]
  set hold [worst -path_group [list $group] -path_delay min]
  if {![llength $setup] && ![llength $hold]} {
    continue
  }
  set row [format $format $level $mode $corner $group [slack $setup] [slack $hold] \
             [failing $group max] [failing $group min]]
  puts $rows $row
  puts "$check: $row"
}
close $rows

# boundary paths
# A level's own ports: paths from the inputs, clocks aside, and to the outputs. Flat, the ports of
# each tile instead; the top's own are the level's.
set format "%-15s %-6s %-6s %-20s %-7s %9s %9s"
set rows [open $stem.boundaries w]
puts $rows [format $format level mode corner boundary side "setup ps" "hold ps"]
if {[info exists tiles]} {
  foreach {instance direction setup hold} [boundary_paths $stem] {
    set row [format $format $level $mode $corner [tile_name $instance] ${direction}s [slack $setup] [slack $hold]]
    puts $rows $row
    puts "$check: $row"
  }
} else {
  foreach {side points} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    set row [list $level $mode $corner $top $side]
    foreach {delay kind} {max setup min hold} {
      lappend row [slack [worst {*}$points -path_delay $delay]]
      report_checks {*}$points -path_delay $delay -group_path_count 5 -digits 1 > $stem.${side}_$kind.rpt
    }
    set row [format $format {*}$row]
    puts $rows $row
    puts "$check: $row"
  }
}
close $rows

puts "$check: done, $level in $mode at $corner"
