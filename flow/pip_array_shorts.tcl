source flow/platform.tcl

set out $::env(FLOW_BUILD)/shorts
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
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "shorts: no net $name"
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
puts "shorts: [llength $shorts] shorts to a supply left by the ECO"

if {[llength $shorts]} {
  global_route -start_incremental

  # The cells of each shorted net within SHORTS_CLEARANCE um of the short move out of that box, with
  # every other cell locked, so that their pins leave the via stack.
  set clearance [expr {round($::env(SHORTS_CLEARANCE) * $dbu)}]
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
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict map {name inst} $moving {$inst getLocation}]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose

  set touched [dict create]
  dict for {name inst} $moving {
    puts "shorts: $name moved from [dict get $before $name] to [$inst getLocation]"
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
  puts "shorts: [dict size $moving] cells moved, [dict size $touched] nets routed again: [dict keys $touched]"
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
puts "shorts: $violations violations left by the router"
write_db $out/shorts.odb
