# This estimate, on a run's database with that run's sign-off power report, judges nothing: sign-off's
# ir check on the routed top is the measure.
source scripts/ir_inputs.tcl
set work $::env(ESTIMATE_WORK)
set supply $::env(ESTIMATE_SUPPLY)
set scale $::env(ESTIMATE_SCALE)
file mkdir $work
read_db $::env(ESTIMATE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the grid stage's procedure, on the database's own placement
if {$::env(ESTIMATE_GRID)} {
  source scripts/grid_afresh.tcl
  if {[info exists ::env(ESTIMATE_WRITE)]} {
    write_db $::env(ESTIMATE_WRITE)
  }
}

# The kit gives M8 and M9 no resistance; they take 0.01 kohm/um at their 40 nm minimum width (0.4
# ohm a square), as sign-off does.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# instance power
# A hardened block draws ESTIMATE_BLOCK_MW, its own run's power, which the report does not list by
# instance.
set power [power_report $::env(ESTIMATE_POWER) estimate]
set total 0.0
set unlisted 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set watts [expr {$::env(ESTIMATE_BLOCK_MW) * 1e-3}]
    dict unset power $name
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
    dict unset power $name
  } else {
    set watts 0.0
    incr unlisted
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts * $scale}]
  set total [expr {$total + $watts * $scale}]
}
if {[dict size $power]} {
  puts "estimate: FAIL, [dict size $power] instances of the power report are not in the database, the first\
    [lindex [dict keys $power] 0]"
  exit 1
}
puts [format "estimate: %.2f mW at %.2f times the report, %d instances the report does not list" \
  [expr {$total * 1e3}] $scale $unlisted]

# drop by region: the tiles, and the top's cells in the bands, zones and channels
set west 1e9
set east -1e9
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set tiles [$inst getName] 1
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin] / double($dbu))}]
    set east [expr {max($east, [$box xMax] / double($dbu))}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
  }
}

proc region {x y} {
  global west east bottom top
  if {$y < $bottom} {
    return "south band"
  } elseif {$y > $top} {
    return "north band"
  } elseif {$x < $west} {
    return "west zone"
  } elseif {$x > $east} {
    return "east zone"
  }
  return "channels"
}

# drop of each rail from each bump map of ESTIMATE_SOURCES, fed at its points on M9, each a square of
# the strap's width
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
lassign $::env(GRID_MESH) strap
foreach map $::env(ESTIMATE_SOURCES) {
  set name [file rootname [file tail $map]]
  foreach net {VDD VSS} volts [list $supply 0] {
    set sources [open $work/$name.$net.sources.csv w]
    foreach {x y} [bump_points $map $net estimate] {
      puts $sources "$x,$y,$strap,$volts"
    }
    close $sources

    set voltages $work/$name.$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $work/$name.$net.sources.csv -voltage_file $voltages
    if {![file exists $voltages]} {
      puts "estimate: FAIL, $name $net gave no voltages"
      exit 1
    }
    set file [open $voltages]
    gets $file
    set worst [dict create]
    while {[gets $file line] >= 0} {
      lassign [split $line ,] inst - - x y volts
      if {![string is double -strict $volts]} {
        puts "estimate: FAIL, $name $net, cannot read '$line'"
        exit 1
      }
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      set where [expr {[dict exists $tiles $inst] ? "tiles" : [region $x $y]}]
      if {![dict exists $worst $where] || $drop > [lindex [dict get $worst $where] 0]} {
        dict set worst $where [list $drop $inst $x $y]
      }
    }
    close $file
    foreach where [lsort [dict keys $worst]] {
      lassign [dict get $worst $where] drop inst x y
      puts [format "estimate: %s %s %-10s %6.3f%% %6.2f mV at %s (%.1f, %.1f)" $name $net $where \
        [expr {100 * $drop / $supply}] [expr {$drop * 1e3}] [string map {\\ {}} $inst] $x $y]
    }
  }
}
