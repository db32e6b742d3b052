source scripts/ir_inputs.tcl
read_database $::env(IR_ODB) ir
set phase $::env(IR_PHASE)
set supply $::env(IR_SUPPLY)
set work $::env(IR_WORK)
file mkdir $work

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc positive_fmod {value step} {
  set remainder [expr {fmod($value, $step)}]
  return [expr {$remainder < 0 ? $remainder + $step : $remainder}]
}

# tile and the top's floorplan around it, as flow/pip_array_floorplan.tcl lays it out
set die [$block getDieArea]
set tile_width [um [$die dx]]
set tile_height [um [$die dy]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set zone [snap $::env(IR_ZONE) $site_width]
set channel [snap $::env(IR_CHANNEL) $site_width]
set band [snap $::env(IR_BAND) $row_height]
set margin_x [snap $::env(IR_MARGIN) $site_width]
set margin_y [snap $::env(IR_MARGIN) $row_height]
set tiles $::env(IR_TILES)
set tile_pitch [expr {$tile_width + $channel}]
set tile_x [expr {round(($zone + $phase * $tile_pitch) * $dbu) / double($dbu)}]
set tile_y $band
set top_width [expr {2 * $zone + $tiles * $tile_width + ($tiles - 1) * $channel}]
set top_height [expr {2 * $band + $tile_height}]
puts [format "ir: phase %d, tile %.3f x %.3f um at x %.3f y %.3f in a top of %.3f x %.3f um" \
  $phase $tile_width $tile_height $tile_x $tile_y $top_width $top_height]

# top straps, as flow/pip_array_grid.tcl sets them in the top's core, and its bump map
# Each entry: layer, width, spacing, pitch, offset of the first strap from the top's core edge, and
# whether the straps run vertically.
foreach file $::env(FLOORPLAN_SOURCES) {
  source $file
}
set strap_pitch [expr {$tile_pitch / $::env(IR_TILE_STRAPS)}]
set channel_middle [expr {$zone + $tile_width + $channel / 2.0}]
lassign $::env(GRID_MESH) mesh_width mesh_spacing
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
lassign [mesh_offsets] mesh_x mesh_y
set layers [list \
  [list M7 $strap_width $strap_width $strap_pitch [expr {fmod($channel_middle - 1.5 * $strap_width, $strap_pitch)}] 1] \
  [list M8 $mesh_width $mesh_spacing $mesh_pitch $mesh_y 0] \
  [list M9 $mesh_width $mesh_spacing $mesh_pitch $mesh_x 1]]

# The kit gives M8 and M9 no resistance, which stops the solver (PSM-0021). They take 0.01 kohm/um
# at their 40 nm minimum width (0.4 ohm a square), as sign-off does; the units are set here, since
# with no Liberty read they would be ohms and metres.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# The grid is laid over the whole die of the tile, as the top's straps cross it. pdngen centres the
# first strap on the offset and starts with ground, so in the top VSS stands at the offset and VDD
# one width and spacing further. Here the M7 pairs are laid a net at a time from the tile's origin,
# so that no strap before the first whole pair is lost. The mesh, whose rails simply alternate, is
# laid in one go from its first strap on the tile, since pdngen drops the straps of a second net laid
# between those of the first.
$block setCoreArea $die
define_pdn_grid -name top -pins M9
foreach entry $layers {
  lassign $entry layer width spacing pitch offset vertical
  set origin [expr {$vertical ? $margin_x - $tile_x : $margin_y - $tile_y}]
  set step [expr {$width + $spacing}]
  if {abs($pitch - 2 * $step) < 1e-6} {
    set first [positive_fmod [expr {$origin + $offset}] $step]
    set rail [expr {round(($origin + $offset - $first) / $step) % 2 ? "POWER" : "GROUND"}]
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $first \
      -starts_with $rail -extend_to_boundary
    continue
  }
  foreach net {VSS VDD} shift [list 0 $step] {
    add_pdn_stripe -grid top -layer $layer -nets $net -width $width -pitch $pitch \
      -offset [positive_fmod [expr {$origin + $offset + $shift}] $pitch] -extend_to_boundary
  }
}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

# The failing cases edit the grid or the power here.
set power_scale $::env(IR_POWER_SCALE)
if {$::env(IR_CASE) ne ""} {
  source $::env(IR_CASE)
}

# straps and the tile's own M6 straps, by net
set straps [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7 M8 M9}} {
        dict lappend straps $net,[[$box getTechLayer] getName] $box
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach layer {M6 M7 M8 M9} {
    if {![dict exists $straps $net,$layer]} {
      puts "ir: FAIL, phase $phase has no $net straps on $layer over the tile"
      exit 1
    }
  }
  foreach layer {M7 M8 M9} axis {x y x} origin [list $tile_x $tile_y $tile_x] {
    set centres {}
    foreach box [dict get $straps $net,$layer] {
      set sum [expr {$axis eq "x" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
      lappend centres [format %.3f [expr {$origin + [um $sum] / 2}]]
    }
    puts "ir: phase $phase $net $layer straps at $axis [lsort -real $centres] in the top"
  }
}

# bump feeds
# The bumps are those of the top's sign-off sources (scripts/bump_sources.tcl): a pad lands on the
# M9 straps of its rail that it covers whole and feeds each at five points along it. The points on
# the straps over the tile take part.
set half [expr {$::env(BUMP_PAD) / 2.0}]
set sources [dict create]
foreach net {VDD VSS} {
  dict set sources $net [open $work/$net.sources.csv w]
}
set feeds [dict create VDD 0 VSS 0]
foreach site [bump_sites $top_width $top_height] {
  lassign $site net x y
  set points 0
  foreach box [dict get $straps $net,M9] {
    set west [expr {$tile_x + [um [$box xMin]]}]
    set east [expr {$tile_x + [um [$box xMax]]}]
    if {$west < $x - $half || $east > $x + $half} {
      continue
    }
    foreach step {-2 -1 0 1 2} {
      set point_y [expr {min(max($y + $step * $half / 2, $margin_y + 0.5), $top_height - $margin_y - 0.5) - $tile_y}]
      if {$point_y < 0 || $point_y > $tile_height} {
        continue
      }
      puts [dict get $sources $net] [format "%.4f,%.4f,%.3f,%s" [expr {($west + $east) / 2 - $tile_x}] $point_y \
        $mesh_width [expr {$net eq "VDD" ? $supply : 0}]]
      incr points
    }
  }
  if {$points} {
    puts [format "ir: phase %d %s bump at (%.2f, %.2f) in the top, %d feed points on the tile" \
      $phase $net $x $y $points]
    dict incr feeds $net
  }
}
foreach net {VDD VSS} {
  close [dict get $sources $net]
}
foreach net {VDD VSS} {
  if {[dict get $feeds $net] == 0} {
    puts "ir: FAIL, phase $phase has no $net bump feed over the tile"
    exit 1
  }
}

# probes on the top's M7 straps
# A probe with a pin on M7 is placed over every via down to the tile's M6 straps. It draws no current.
# The straps that reach the tile's M6 straps go to straps.csv (net, west and east edge in um from the
# tile's origin) for the tile's own analysis.
m7_pin_masters $work ir_probe
set probes [dict create VDD {} VSS {}]
set crossing [dict create]
foreach net {VDD VSS} {
  foreach strap [dict get $straps $net,M7] {
    foreach rail [dict get $straps $net,M6] {
      set x1 [expr {max([$strap xMin], [$rail xMin])}]
      set x2 [expr {min([$strap xMax], [$rail xMax])}]
      set y1 [expr {max([$strap yMin], [$rail yMin])}]
      set y2 [expr {min([$strap yMax], [$rail yMax])}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }
      set probe [m7_pin_instance ir_probe ir_probe_${net}_[llength [dict get $probes $net]] $net \
        [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      dict lappend probes $net $probe
      dict set crossing [format "%s,%.4f,%.4f" $net [um [$strap xMin]] [um [$strap xMax]]] 1
    }
  }
}
set file [open $work/straps.csv w]
puts $file "net,west,east"
foreach strap [lsort [dict keys $crossing]] {
  puts $file $strap
}
close $file

# supply pins
# Cells added after the grid stage reach the rails by abutment but may not be on the nets yet.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# instance power
# The workload's power of each instance, from scripts/ir_power.tcl, times the specification's
# margin (the limit holds at 1.25 times the peak workload).
lassign [workload_power $::env(IR_POWER) $power_scale ir] powered total
foreach net {VDD VSS} {
  foreach probe [dict get $probes $net] {
    psm::set_inst_power $probe [sta::cmd_scene] 0.0
  }
}
puts [format "ir: phase %d, %d instances draw %.3f mW (%.2f times the workload), %d VDD and %d VSS feeds, %d and %d probes" \
  $phase $powered [expr {$total * 1e3}] $power_scale [dict get $feeds VDD] [dict get $feeds VSS] \
  [llength [dict get $probes VDD]] [llength [dict get $probes VSS]]]

# analysis
# The whole drop is that of the worst cell, and the top's part that of the worst M7 node. The tile's
# own part is not taken from these nodes: scripts/ir_phases.py measures it with every node held at
# the supply.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set voltages $work/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $work/$net.sources.csv -voltage_file $voltages -error_file $work/$net.errors.txt
  if {![file exists $voltages]} {
    puts "ir: FAIL, phase $phase $net gave no voltages"
    exit 1
  }
  set file [open $voltages]
  gets $file
  set nodes 0
  set node_worst 0.0
  set count 0
  set cell_worst 0.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![string is double -strict $volts]} {
      puts "ir: FAIL, phase $phase $net, cannot read '$line'"
      exit 1
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {[string match ir_probe_* $name]} {
      incr nodes
      set node_worst [expr {max($node_worst, $drop)}]
    } else {
      incr count
      set cell_worst [expr {max($cell_worst, $drop)}]
    }
  }
  close $file
  if {$count < $powered || $nodes != [llength [dict get $probes $net]]} {
    puts "ir: FAIL, phase $phase $net has voltages for $count of $powered cells and $nodes of [llength [dict get $probes $net]] probes"
    exit 1
  }
  puts [format "ir: phase %d %s whole %.3f%% (%.2f mV), top to M7 %.3f%%, %d cells" $phase $net \
    [expr {100 * $cell_worst / $supply}] [expr {$cell_worst * 1e3}] [expr {100 * $node_worst / $supply}] $count]
}
puts "ir: phase $phase analysed"
