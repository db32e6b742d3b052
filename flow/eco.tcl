source flow/platform.tcl
source flow/clock_report.tcl
source flow/clock_split.tcl

set out $::env(FLOW_BUILD)/eco

read_db $::env(FLOW_BUILD)/route/route.odb
setup_design

# Extraction drops the router's patches from the database that it runs on, so it always runs in a
# session of its own on a database written to disk.
proc extract {odb spef} {
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit flow/extract.tcl >[file rootname $spef]_extract.log 2>@1
  read_spef_per_corner $spef
}

# parasitics of the routed wires, then the constraints
# The port budgets refer to the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so they follow the parasitics.
extract $::env(FLOW_BUILD)/route/route.odb $out/route.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
report_tree eco "before repair"

# The flavours of a cell share its layout but for the implant, so a cell turned SLVT keeps its
# wires.
proc to_slvt {inst} {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

set block [ord::get_db_block]
set swapped 0

# drivers of the pins over the slew limit, then the cells on paths that miss setup, in rounds
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set cells {}
  report_check_types -max_slew -violators > $out/slew.rpt
  set file [open $out/slew.rpt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        lappend cells {*}[get_cells -of_objects $driver]
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                  -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      lappend cells {*}[get_cells -of_objects $pin]
    }
  }
  set count 0
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && [to_slvt $inst]} {
      incr count
    }
  }
  puts "eco: round $round, $count cells turned SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped cells turned SLVT"

# nets with pins near the slew limit
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin slew_max] > $::env(ECO_SLEW_TARGET)} {
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] $net
  }
}
puts "eco: [dict size $slow_nets] nets with pins over $::env(ECO_SLEW_TARGET) ps: [dict keys $slow_nets]"

set slow_clocks 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    incr slow_clocks
  }
}
puts "eco: $slow_clocks clock pins over $::env(ECO_CLOCK_SLEW) ps"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# buffers on those nets alone, on the global route's estimates
# Every other net is held, so that its wires stay.
# With no such net, nothing is buffered and, unless the settings name nets to route again, the
# router does not run: the routed wires stand as they are.
set reroute [expr {[dict size $slow_nets] > 0 || $slow_clocks > 0 || [llength $::env(ECO_REROUTE_NETS)] > 0}]
if {$reroute} {
  global_route -start_incremental
}
if {[dict size $slow_nets] > 0} {
  estimate_parasitics -global_routing
  set_dont_touch [get_nets *]
  unset_dont_touch [dict values $slow_nets]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  unset_dont_touch [get_nets *]
}
if {$slow_clocks > 0} {
  split_slow_clock_pins eco $::env(ECO_CLOCK_SLEW) $::env(CTS_BUFFERS)
}

# legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# route the nets whose pins changed or moved, and keep every other wire
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed "$name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: [llength $changed] cells new or resized: $changed"

# The router stops on a pin without an access point (DRT-1231) when a later pass rips up a net that
# the ECO left alone. Such nets, named in the settings, are routed afresh from the start.
foreach name $::env(ECO_REROUTE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route again"
  }
  dict set touched $name $net
}
puts "eco: [dict size $touched] nets routed again: [dict keys $touched]"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$reroute} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach name [dict keys $touched] {
    set worst 0.0
    foreach pin [get_pins -of_objects [sta::find_net $name]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "eco: %s, worst slew %.1f ps on the global route" $name $worst]
  }
}
if {[dict size $touched] > 0} {
  detailed_route -output_drc $out/drc.rpt -verbose 1
  set violations 0
  if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "eco: $violations violations left by the router"
} else {
  puts "eco: no cell new, resized or moved, so the router is not run and the routed wires stand"
}

write_db $out/eco.odb

# reports on the extracted wires, with the port budgets taken again from them
extract $out/eco.odb $out/eco.spef
read_constraints $::env(FLOW_SDC)
report_tree eco "after repair" [list $out/eco.odb $out/eco.spef]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set worst 0.0
foreach pin [get_pins -hierarchical *] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "eco: worst slew after routing %.1f ps" $worst]
