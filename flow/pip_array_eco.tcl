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
source flow/platform.tcl
source flow/clock_report.tcl
source flow/pip_array_nets.tcl
source flow/pip_array_arrival.tcl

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
} else {
  read_db $out/[expr {$::env(ECO_ROUND) == 1 ? "clock" : "cells_[expr {$::env(ECO_ROUND) - 1}]"}].odb
}
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival when the constraints are read, so the
# parasitics come first.
setup_design
read_spef $out/route.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "eco: drivers left in part without parasitics:\n$annotation"
}
report_tree eco [expr {$part eq "clock" ? "before repair" : "before round $::env(ECO_ROUND) of the cells"}]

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

  # The port budgets count from the mean arrival, which the turns have moved, so the rest runs in a
  # session of its own that reads the constraints again, as sign-off does.
  write_db $out/clock.odb
  file delete $out/moved.txt
  exec env ECO_PART=cells ECO_ROUND=1 openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/pip_array_eco.tcl \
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

file delete $out/renamed.odb $out/clock.odb $out/moved.txt {*}[glob -nocomplain $out/cells_*.odb]
write_db $out/eco.odb
