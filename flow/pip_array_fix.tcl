source flow/platform.tcl

set out $::env(FLOW_BUILD)/fix
read_db $::env(FLOW_BUILD)/eco/eco.odb
setup_design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# shorts to a supply that the ECO's router left
# Each lies on M3 at a via stack from a row's rail up to an M7 strap, where a cell's pin beneath it
# has no other access (run R1: two in the north band beside the east zone).
set report ""
if {[file exists $::env(FLOW_BUILD)/eco/drc.rpt]} {
  set file [open $::env(FLOW_BUILD)/eco/drc.rpt]
  set report [read $file]
  close $file
}
set shorts {}
foreach {-> sources x1 y1 x2 y2} [regexp -all -inline -line \
    {^violation type: Short\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
  set signal {}
  set supply 0
  # The report keeps the escapes of a name (u_egress.delay_data\[627\] in R5's ECO), which a Tcl list
  # would strip, so the sources are split at white space.
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "fix: no net $name"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      set supply 1
    } else {
      lappend signal $net
    }
  }
  if {$supply && [llength $signal]} {
    lappend shorts [list $signal $x1 $y1 $x2 $y2]
  }
}
puts "fix: [llength $shorts] shorts to a supply left by the ECO"

# hold endpoints within the margin on the ECO's extracted wires
# The ECO's last flavour turns for setup can leave a few (run R1: its timer read 3.6 ps at FF, and
# sign-off -0.18 ps from tile 7's ctx_out_data[17] into the egress, a path with no cell of the top on
# it; the timer read the SPEF for both corners at once, see read_spef_per_corner). Each gets a delay
# cell of its own right ahead of it where setup keeps ECO_HOLD_SETUP ps.
read_spef_per_corner $::env(FLOW_BUILD)/eco/eco.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
proc worst_slack {pin side} {
  set worst 1e30
  foreach scene {ss ff} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set ends [dict create]
foreach scene {ss ff} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(ECO_HOLD_MARGIN) \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path_end pin]] [$path_end pin]
  }
}
set ends [dict filter $ends script {name pin} {expr {[worst_slack $pin max] >= $::env(ECO_HOLD_SETUP)}}]
puts "fix: [dict size $ends] endpoints within $::env(ECO_HOLD_MARGIN) ps of hold with setup to spare"

# nets with a pin over its slew limit on the ECO's wires
# R5's ECO router laid some long nets again with nearly three times their resistance (place1206's
# net, from the north band to the egress clock gates' enables: 3.1 kohm in 48 segments after the
# route stage, 8.6 kohm in 171 after the ECO, 526 ps of slew at SS against 320), so they are routed
# again.
set slow [dict create]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach {-> pin_name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $slew_report] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set slow [$net getName] $net
  }
}
puts "fix: [dict size $slow] nets with a pin over its slew limit: [dict keys $slow]"

if {[llength $shorts] || [dict size $ends] || [dict size $slow]} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
  set cells [lmap name $::env(ECO_HOLD_CELLS) {[ord::get_db] findMaster $name}]
  set index 0
  dict for {name pin} $ends {
    incr index
    insert_buffer -buffer_cell [[lindex $cells 0] getName] -load_pins $pin -buffer_name fix_hold_$index \
      -net_name fix_hold_net_$index
    set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set previous [lindex $cells 0]
    foreach master [lrange $cells 1 end] {
      if {[worst_slack $pin min] >= $::env(ECO_HOLD_MARGIN)} {
        break
      }
      $inst swapMaster $master
      if {[worst_slack $pin max] < $::env(ECO_GUARD)} {
        $inst swapMaster $previous
        break
      }
      set previous $master
    }
    puts [format "fix: %s gets %s, hold %.1f ps, setup %.1f ps" $name [$previous getName] \
      [worst_slack $pin min] [worst_slack $pin max]]
  }

  # The cells of each shorted net within FIX_CLEARANCE um of the short move out of that box, with
  # every other cell locked, so that their pins leave the via stack.
  set clearance [expr {round($::env(FIX_CLEARANCE) * $dbu)}]
  set moving {}
  set blockages {}
  foreach short $shorts {
    lassign $short nets x1 y1 x2 y2
    set box [list [expr {round($x1 * $dbu) - $clearance}] [expr {round($y1 * $dbu) - $clearance}] \
      [expr {round($x2 * $dbu) + $clearance}] [expr {round($y2 * $dbu) + $clearance}]]
    lassign $box bx1 by1 bx2 by2
    lappend blockages [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        if {![$inst isBlock] && [$cell xMin] < $bx2 && [$cell xMax] > $bx1 && [$cell yMin] < $by2 && [$cell yMax] > $by1} {
          dict set moving [$inst getName] $inst
        }
      }
    }
  }
  # The egress registers stand FIRM in their rows, so one that must move is freed for this step alone.
  set locked {}
  set freed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]
        && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "FIRM" && [dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    puts "fix: $name [expr {[dict exists $before $name] ? "moved from [dict get $before $name]" : "placed"}] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach short $shorts {
    foreach net [lindex $short 0] {
      dict set touched [$net getName] $net
    }
  }
  set touched [dict merge $touched $slow]
  puts "fix: [dict size $touched] nets routed again: [dict keys $touched]"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}

set violations 0
if {[file exists $out/drc.rpt]} {
  set file [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "fix: $violations violations left by the router"
write_db $out/fix.odb
