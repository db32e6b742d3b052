# The top's ECO stage, on the routed database: names and flavours only, so that no wire changes.
#
# 1. Nets named like an instance lose their loads' parasitics in the timer (flow/pip_array_nets.tcl):
#    run A7 left 26 such clock nets in part, which stopped the flat checks and failed the sign-off
#    parasitics check. Each takes _net after its name.
# 2. The clock tree's delay chains were sized on the global route's wires. Extracted, the trunk's M4
#    and M5 nets came 20 to 35 ps faster and the east zone's feed on M7 10 ps slower, so the egress
#    registers arrived 40 to 60 ps after the rest at SS (run A12). A cell turned into a slower flavour
#    keeps its layout, so each round turns one delay cell of every early branch into the next slower
#    flavour whose step fits what the branch lacks.
# 3. The drivers of pins over the slew limit, and cells on paths that miss setup, turn faster; cells
#    on paths that miss hold turn slower.
# 4. Hold misses that no flavour can mend get delay cells, and those cells' nets, with the nets that
#    the router left in violation, are routed again; every other wire stays (run A26).
source flow/platform.tcl
source flow/clock_report.tcl
source flow/pip_array_nets.tcl
source flow/pip_array_arrival.tcl
source flow/clock_split.tcl
source flow/hold_cells.tcl

set out $::env(FLOW_BUILD)/eco
set part [expr {[info exists ::env(ECO_PART)] ? $::env(ECO_PART) : "clock"}]

if {$part eq "clock"} {
  read_db $::env(FLOW_BUILD)/route/route.odb
  set renamed [rename_instance_named_nets]
  puts "eco: $renamed nets renamed after their drivers"

  # parasitics of the routed wires, extracted in a session of their own, since extraction drops the
  # router's patches from the database that it runs on
  write_db $out/renamed.odb
  exec env EXTRACT_ODB=$out/renamed.odb EXTRACT_SPEF=$out/route.spef \
    openroad -no_init -no_splash -exit flow/extract.tcl >$out/extract.log 2>@1
} elseif {$part eq "route"} {
  read_db $out/cells_done.odb
} elseif {$part eq "report"} {
  read_db $out/eco.odb
  exec env EXTRACT_ODB=$out/eco.odb EXTRACT_SPEF=$out/eco.spef \
    openroad -no_init -no_splash -exit flow/extract.tcl >$out/extract_eco.log 2>@1
} else {
  read_db $out/[expr {$::env(ECO_ROUND) == 1 ? "clock" : "cells_[expr {$::env(ECO_ROUND) - 1}]"}].odb
}
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival when the constraints are read, so the
# parasitics come first.
setup_design
read_spef_per_corner $out/[expr {$part eq "report" ? "eco" : "route"}].spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "eco: drivers left in part without parasitics:\n$annotation"
}
set when [dict create clock "before repair" route "before the delay cells"]
if {$part ne "report"} {
  report_tree eco [expr {[dict exists $when $part] ? [dict get $when $part] : "before round $::env(ECO_ROUND) of the cells"}]
}

# flavours of a cell that share its layout, fastest first
proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem]} {
    return {}
  }
  set twins {}
  foreach tag {SL L R} {
    set twin [[ord::get_db] findMaster $stem$tag]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
      lappend twins $twin
    }
  }
  return $twins
}

# turns a cell the given number of flavours slower (negative: faster), if it has such a twin
proc to_flavour {inst offset} {
  set twins [flavours [$inst getMaster]]
  set index [lsearch $twins [$inst getMaster]]
  set next [expr {$index + $offset}]
  if {$index < 0 || $next < 0 || $next >= [llength $twins]} {
    return 0
  }
  $inst swapMaster [lindex $twins $next]
  return 1
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}]
}

if {$part eq "clock"} {
  # 2. clock branches balanced by flavour
  # A branch is the set of registers behind one delay chain, or without one, behind one clock gate or
  # on their own; a tile counts its clock pin plus the boundary registers' insertion
  # (CTS_TILE_BOUNDARY). Returns the branch's name and its chain, nearest cell first.
  proc branch_above {iterm} {
    set chain {}
    set point ""
    set current $iterm
    while {1} {
      set driver [[$current getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match top_tree_delay_* [$inst getName]]} {
        lappend chain $inst
      } elseif {[llength $chain]} {
        break
      }
      if {[string match ICG* $master]} {
        if {$point eq ""} {
          set point [$inst getName]
        }
        set current [$inst findITerm CLK]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set current [$inst findITerm A]
      } else {
        break
      }
    }
    if {[llength $chain]} {
      return [list [[lindex $chain 0] getName] $chain]
    }
    return [list [expr {$point eq "" ? [[$iterm getInst] getName] : $point}] {}]
  }

  set members [dict create]
  set chains [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq $::env(FLOORPLAN_TILE) || [string match ICG* $master]} {
      continue
    }
    lassign [branch_above $iterm] key chain
    dict lappend members $key [list $pin 0]
    dict set chains $key $chain
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
      set iterm [$inst findITerm core_clk]
      lassign [branch_above $iterm] key chain
      dict lappend members $key [list [top_tree::sta_pin $iterm] $::env(CTS_TILE_BOUNDARY)]
      dict set chains $key $chain
    }
  }

  proc branch_time {entries} {
    set times {}
    foreach entry $entries {
      lassign $entry pin offset
      set time [top_tree::arrival $pin]
      if {$time ne ""} {
        lappend times [expr {$time + $offset}]
      }
    }
    return [expr {[llength $times] ? [top_tree::mean $times] : ""}]
  }

  proc branch_times {} {
    upvar members members
    sta::worst_slack_cmd max
    set times {}
    dict for {key entries} $members {
      set time [branch_time $entries]
      if {$time ne ""} {
        dict set times $key $time
      }
    }
    return $times
  }

  proc report_branches {times} {
    upvar members members chains chains
    foreach {key time} [lrange [lsort -stride 2 -index 1 -real $times] 0 5] {
      puts [format "eco: early branch %s at %.1f ps, %d registers or tiles, chain %s" $key $time \
        [llength [dict get $members $key]] [join [lmap inst [dict get $chains $key] {[$inst getMaster] getName}] " "]]
    }
  }

  set steps [dict create]
  foreach {cell to_l to_r} $::env(ECO_CLOCK_STEPS) {
    dict set steps $cell [list $to_l $to_r]
  }
  set times [branch_times]
  set target [tcl::mathfunc::max {*}[dict values $times]]
  set chained [llength [lmap key [dict keys $chains] {expr {[llength [dict get $chains $key]] ? $key : [continue]}}]]
  puts [format "eco: %d clock branches from %.1f to %.1f ps at ss, %d of them with delay chains" \
    [dict size $times] [tcl::mathfunc::min {*}[dict values $times]] $target $chained]
  report_branches $times
  set turned 0
  for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    set count 0
    dict for {key time} $times {
      set need [expr {$target - $time}]
      set best ""
      set best_step 0
      foreach inst [dict get $chains $key] {
        if {![regexp {^(HB\dxp67)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> cell tag]} {
          continue
        }
        set step [lindex [dict get $steps $cell] [expr {$tag eq "SL" ? 0 : 1}]]
        if {$step <= $need + $::env(ECO_CLOCK_TOLERANCE) && $step > $best_step} {
          set best $inst
          set best_step $step
        }
      }
      if {$best ne "" && [to_flavour $best 1]} {
        incr count
      }
    }
    puts "eco: clock round $round, $count delay cells turned slower"
    incr turned $count
    if {!$count} {
      break
    }
    set times [branch_times]
  }
  puts [format "eco: %d delay cells turned slower; clock branches from %.1f to %.1f ps at ss" \
    $turned [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
  report_branches $times

  # larger delay cells
  # A branch whose chain has no slower flavour left can still lack tens of ps (A26: the ingress's
  # 520 registers 49 ps before the latest branch, behind one HB1xp67_R). Its nearest chain cell then
  # takes the largest delay cell whose added delay fits what the branch lacks. The resized cells are
  # legalized and their nets routed with the delay cells below.
  set resized {}
  dict for {key time} $times {
    set chain [dict get $chains $key]
    if {![llength $chain] || ![regexp {^HB(\d)xp67_ASAP7_75t_R$} [[[lindex $chain 0] getMaster] getName] -> size]} {
      continue
    }
    set inst [lindex $chain 0]
    set original [$inst getMaster]
    set need [expr {$target - $time}]
    set best ""
    foreach larger [lrange {1 2 3 4} $size end] {
      $inst swapMaster [[ord::get_db] findMaster HB${larger}xp67_ASAP7_75t_R]
      sta::worst_slack_cmd max
      set added [expr {[branch_time [dict get $members $key]] - $time}]
      if {$added <= $need + $::env(ECO_CLOCK_TOLERANCE)} {
        set best [list [$inst getMaster] $added]
      }
    }
    $inst swapMaster [expr {$best eq "" ? $original : [lindex $best 0]}]
    if {$best ne ""} {
      lappend resized [$inst getName]
      puts [format "eco: branch %s at %.1f ps takes %s, %.1f ps later" $key $time [[lindex $best 0] getName] [lindex $best 1]]
    }
  }
  set file [open $out/resized.txt w]
  puts $file $resized
  close $file
  set times [branch_times]
  puts [format "eco: %d delay cells resized; clock branches from %.1f to %.1f ps at ss" \
    [llength $resized] [tcl::mathfunc::min {*}[dict values $times]] [tcl::mathfunc::max {*}[dict values $times]]]
  report_branches $times

  # The port budgets count from the mean arrival, which the turns have moved, so the rest runs in a
  # session of its own that reads the constraints again, as sign-off does.
  write_db $out/clock.odb
  file delete $out/moved.txt
  exec env ECO_PART=cells ECO_ROUND=1 openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/pip_array_eco.tcl \
    >@stdout 2>@stderr
  exit
}


# 4. delay cells and routing
# Hold misses left after the flavour rounds lie on paths whose cells are already the slowest flavour,
# mostly input ports' delay cells into the tiles, so they get delay cells, with setup kept. The new
# cells are legalized with every other cell locked; the nets whose pins changed or moved, and the
# nets that the router left in violation (ECO_VIOLATION_REPORT), lose their wires and are routed
# again, and every other wire stays. The router can stop on a pin without an access point (DRT-1231)
# on a net that the ECO left alone, whose wires a later pass ripped up: the stage then starts again
# from the flavour rounds' database with that net's wires destroyed as well (ECO_EXTRA_NETS).
if {$part eq "route"} {
  unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # The clock tree's cells are locked, so the resized ones are set free to be legalized.
  set file [open $out/resized.txt]
  set resized [lmap name [read $file] {$block findInst $name}]
  close $file
  foreach inst $resized {
    dict unset before [$inst getName]
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental

  split_slow_clock_pins eco $::env(ECO_CLOCK_SLEW) $::env(CTS_BUFFERS)

  # The repair keeps ECO_GUARD ps of setup: without it, A26's repair put a second delay cell on an
  # engine response input, whose setup sign-off then read at -0.05 ps.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_GUARD)
  # The repair's new delay cells, and those that the rounds of cells turned into a slower flavour,
  # which are free to move already, take the smallest size that keeps their paths' margins: in R2b
  # 80 of the repair's HB4 cells found no site in the east zone, whose rows stood 90% full.
  size_new_hold_cells [lmap inst [$block getInsts] {expr {![dict exists $before [$inst getName]]
    && [string match HB* [[$inst getMaster] getName]] ? $inst : [continue]}}] \
    $::env(ECO_HOLD_CELLS) $::env(ECO_HOLD_MARGIN) $::env(ECO_GUARD)

  # The repair leaves some endpoints (RSZ-0064), among them register inputs behind a port's buffer
  # that also feeds a clock gate's enable, whose net the repair does not split (run A26). Each such
  # input with setup to spare gets a delay cell of its own right ahead of it: the first of
  # ECO_HOLD_CELLS, then the next while hold is short of the margin and setup keeps ECO_GUARD ps.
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
      dict set ends [get_full_name [$path_end pin]] [list [$path_end pin] $::env(ECO_HOLD_MARGIN)]
    }
  }

  # Paths across a tile's boundary take larger margins. Timed flat, a tile's inputs read hold up to
  # 15.5 ps and its outputs 8.1 ps worse than through its Liberty, which holds the late clock to
  # output, no derates and an ideal clock edge (run E1).
  set tile_inputs {}
  set tile_clocks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend tile_inputs [top_tree::sta_pin $iterm]
        }
      }
      lappend tile_clocks [top_tree::sta_pin [$inst findITerm core_clk]]
    }
  }
  foreach scene {ss ff} {
    foreach path_end [find_timing_paths -to $tile_inputs -path_delay min -scenes $scene \
        -slack_max $::env(ECO_HOLD_MARGIN_TILE_INPUTS) -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path_end pin]] [list [$path_end pin] $::env(ECO_HOLD_MARGIN_TILE_INPUTS)]
    }
    foreach path_end [find_timing_paths -from $tile_clocks -path_delay min -scenes $scene \
        -slack_max $::env(ECO_HOLD_MARGIN_TILE_OUTPUTS) -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      if {![dict exists $ends $name]} {
        dict set ends $name [list [$path_end pin] $::env(ECO_HOLD_MARGIN_TILE_OUTPUTS)]
      }
    }
  }
  set cells [lmap name $::env(ECO_HOLD_CELLS) {[ord::get_db] findMaster $name}]
  set index 0
  set skipped 0
  dict for {name entry} $ends {
    lassign $entry pin margin
    if {[worst_slack $pin min] >= $margin} {
      continue
    }
    if {[worst_slack $pin max] < $::env(ECO_HOLD_SETUP)} {
      incr skipped
      continue
    }
    incr index
    insert_buffer -buffer_cell [[lindex $cells 0] getName] -load_pins $pin -buffer_name eco_hold_$index \
      -net_name eco_hold_net_$index
    set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set previous [lindex $cells 0]
    foreach master [lrange $cells 1 end] {
      if {[worst_slack $pin min] >= $margin} {
        break
      }
      $inst swapMaster $master
      if {[worst_slack $pin max] < $::env(ECO_GUARD)} {
        $inst swapMaster $previous
        break
      }
      set previous $master
    }
    puts [format "eco: %s gets %s, hold %.1f ps, setup %.1f ps" $name [$previous getName] \
      [worst_slack $pin min] [worst_slack $pin max]]
  }
  puts "eco: [dict size $ends] endpoints within their hold margin after the repair, $index given a delay cell of their own, $skipped left for setup"

  # Old cells within ECO_NEIGHBOUR um of a new cell stay free to make room for it: with every old
  # cell locked, run R2's legalization left 80 of its new cells unplaced among the egress registers
  # (DPL-0036). R2b's, with cells within 2 um free, failed there too: the east zone's rows between
  # y 30 and 120 um were 90% full. So the legalization is tried with each reach of ECO_NEIGHBOUR in
  # turn, nearest first, until it places every cell. Moved cells have their nets routed again with
  # the new ones. A reach of 0 locks every old cell and lets the new ones go as far as
  # ECO_PLACE_DISPLACEMENT (um across and up). In R5, at a reach of 2 um, 1,604 cells were new or
  # moved, and 3,137 nets lost their wires, ten clock nets among them, six of them egress leaves;
  # the incremental global route took the non-default rule off three egress clock nets for
  # congestion (GRT-0273), the egress clock came later, and hold into the egress fell to -13.9 ps
  # at FF.
  proc free_neighbours {reach_um} {
    upvar before before
    set block [ord::get_db_block]
    set step [expr {max(1, round($reach_um * [$block getDefUnits]))}]
    set near [dict create]
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} {
        set box [$inst getBBox]
        dict set near [expr {[$box xMin] / $step}],[expr {[$box yMin] / $step}] 1
      }
    }
    set locked {}
    set neighbours 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
          && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        set box [$inst getBBox]
        set free 0
        foreach dx {-1 0 1} {
          foreach dy {-1 0 1} {
            if {[dict exists $near [expr {[$box xMin] / $step + $dx}],[expr {[$box yMin] / $step + $dy}]]} {
              set free 1
            }
          }
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set free 0
          }
        }
        if {$free && $reach_um > 0} {
          incr neighbours
          continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "eco: $neighbours cells within $reach_um um of the new ones left free to move"
    return $locked
  }
  set placed 0
  foreach reach $::env(ECO_NEIGHBOUR) {
    set locked [free_neighbours $reach]
    if {$reach > 0} {
      set failed [catch {detailed_placement} message]
    } else {
      set failed [catch {detailed_placement -max_displacement $::env(ECO_PLACE_DISPLACEMENT)} message]
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      set placed 1
      break
    }
    puts "eco: legalization with cells within $reach um free failed: $message"
  }
  if {!$placed} {
    error "eco: legalization failed at every reach of ECO_NEIGHBOUR ($::env(ECO_NEIGHBOUR) um)"
  }
  foreach inst $resized {
    $inst setPlacementStatus LOCKED
  }
  check_placement -verbose

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts "eco: $changed cells new or moved, on [dict size $touched] nets"

  # nets that the router's report names in a violation, supplies aside
  # The route stage writes no report when its router leaves nothing.
  set report ""
  if {[file exists $::env(ECO_VIOLATION_REPORT)]} {
    set file [open $::env(ECO_VIOLATION_REPORT)]
    set report [read $file]
    close $file
  }
  set flagged [dict create]
  # The report keeps the escapes of a name, which a Tcl list would strip, so the sources are split at
  # white space.
  foreach {-> names} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $report] {
    foreach source [regexp -all -inline {\S+} $names] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: the route stage's report names net $name, which is not found"
        }
        if {[$net getSigType] in {SIGNAL CLOCK}} {
          dict set flagged $name $net
        }
      }
    }
  }
  puts "eco: [regexp -all -line {^\s*violation type:} $report] violations left by the route stage, on nets [dict keys $flagged]"
  foreach name [expr {[info exists ::env(ECO_EXTRA_NETS)] ? $::env(ECO_EXTRA_NETS) : {}}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    dict set flagged $name $net
  }
  set touched [dict merge $touched $flagged]
  # With ECO_ROUTE_ALL set, every signal and clock net is routed again within its guides.
  if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [dict size $touched] nets routed again: [dict keys $touched]"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The router names the pin only in its log, and the error that it raises holds only the message's
  # number (DRT-1231 on R2's database), so its log is read back. It is teed rather than redirected,
  # so that the stage's log shows the router's passes as they end (R5's ECO route printed nothing
  # for over 100 minutes).
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+) does not have access point} "$message\n$route_log" -> pin_name]} {
      error $message
    }
    # The database keeps the escapes of the router's names (R4: g_tile\[2\]...), and a name
    # without them is tried after.
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: the router found no access point on $pin_name, whose net is not found"
    }
    set extra [expr {[info exists ::env(ECO_EXTRA_NETS)] ? $::env(ECO_EXTRA_NETS) : {}}]
    if {[[$iterm getNet] getName] in $extra} {
      error "eco: the router found no access point on $pin_name again"
    }
    lappend extra [[$iterm getNet] getName]
    puts "eco: the router found no access point on $pin_name; the stage starts again with nets $extra"
    exec env ECO_PART=route ECO_EXTRA_NETS=$extra openroad -no_init -no_splash -threads $::env(THREADS) -exit \
      flow/pip_array_eco.tcl >@stdout 2>@stderr
    exit
  }
  set violations 0
  if {[file exists $out/drc.rpt]} {
    set file [open $out/drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $violations violations left by the router"

  write_db $out/eco.odb
  file delete $out/renamed.odb $out/clock.odb $out/moved.txt $out/resized.txt $out/cells_done.odb {*}[glob -nocomplain $out/cells_*.odb]
  exec env ECO_PART=report openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/pip_array_eco.tcl \
    >@stdout 2>@stderr
  exit
}

# 3. slew, setup and hold
# Each round turns one cell of each failing path, one flavour faster for slew or setup or one slower
# for hold, where the other check keeps ECO_GUARD ps at that cell. The clock network's cells are left
# as the branches were balanced, and a cell that has moved one way is not moved back.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc candidate {pin side} {
  upvar moved moved
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [$inst isBlock] || [clock_cell $inst]} {
    return ""
  }
  set name [$inst getName]
  if {[dict exists $moved $name] && [dict get $moved $name] ne $side} {
    return ""
  }
  set other [expr {$side eq "max" ? "min" : "max"}]
  if {[pin_slack $pin $other] <= $::env(ECO_GUARD)} {
    return ""
  }
  return $inst
}

# 5. the stage's figures on the extracted wires of its database, as the final stage and sign-off read
# them, each mode and corner in a session of its own (report_corners, flow/clock_report.tcl). Setup
# paths within ECO_SETUP_MARGIN ps of missing first turn one cell faster, where hold keeps ECO_GUARD
# ps at it: the hold repair leaves setup as low as it may, and a path that this timer read at +0.1 ps
# read -0.05 ps in sign-off's (run A26).
if {$part eq "report"} {
  set moved [dict create]
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 2000 \
      -endpoint_path_count 1] {
    lappend paths [lmap pin [[$path_end path] pins] {expr {[$pin is_top_level_port] ? [continue] : [get_full_name $pin]}}]
  }
  set turned 0
  foreach names $paths {
    foreach name [lreverse $names] {
      set inst [candidate [sta::find_pin $name] max]
      if {$inst ne "" && [to_flavour $inst -1]} {
        puts "eco: [$inst getName] turned [[$inst getMaster] getName] for setup after routing"
        incr turned
        break
      }
    }
  }
  puts "eco: [llength $paths] setup paths within $::env(ECO_SETUP_MARGIN) ps after routing, $turned cells turned faster"
  if {$turned} {
    write_db $out/eco.odb
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
  report_tree eco "after repair" [list $out/eco.odb $out/eco.spef]
  exit
}

# A session turns cells once: after the turns its timer read setup 1,276 ps worse than a new session
# on the same database did (trial on run A12's database), so each round reads the last one's
# database afresh, and the cells turned so far are kept in a file. A session that hands on to the
# next one exits once that one has ended: the script is not run as a procedure, so a return there
# fails the stage (run A24).
set round $::env(ECO_ROUND)
set moved [dict create]
if {[file exists $out/moved.txt]} {
  set file [open $out/moved.txt]
  foreach {name side} [read $file] {
    dict set moved $name $side
  }
  close $file
}
set chosen [dict create]
if {$round <= $::env(ECO_ROUNDS)} {
  report_check_types -max_slew -violators > $out/slew.rpt
  set file [open $out/slew.rpt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        set pin [get_ports $pin_name]
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [candidate $driver max]
        if {$inst ne ""} {
          dict set chosen [$inst getName] [list $inst max]
        }
      }
    }
  }
  # The paths are kept by pin name, since reading a pin's slack drops the timer's path ends.
  foreach side {max min} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
      lappend paths [lmap pin [[$path_end path] pins] {expr {[$pin is_top_level_port] ? [continue] : [get_full_name $pin]}}]
    }
    foreach names $paths {
      foreach name $names {
        set inst [candidate [sta::find_pin $name] $side]
        if {$inst ne "" && ![dict exists $chosen [$inst getName]]} {
          dict set chosen [$inst getName] [list $inst $side]
          break
        }
      }
    }
  }
}
set count 0
set file [open $out/moved.txt a]
dict for {name entry} $chosen {
  lassign $entry inst side
  if {[to_flavour $inst [expr {$side eq "max" ? -1 : 1}]]} {
    puts $file [list $name $side]
    incr count
  }
}
close $file
puts "eco: round $round, [dict size $chosen] cells chosen, $count turned"
if {$count} {
  write_db $out/cells_$round.odb
  exec env ECO_PART=cells ECO_ROUND=[expr {$round + 1}] openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    flow/pip_array_eco.tcl >@stdout 2>@stderr
  exit
}
puts "eco: [dict size $moved] cells turned into another flavour"
write_db $out/cells_done.odb
exec env ECO_PART=route openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/pip_array_eco.tcl \
  >@stdout 2>@stderr
