source scripts/ir_inputs.tcl
read_database $::env(IR_MAPS_TILE_ODB) tile
set work $::env(IR_MAPS_WORK)
set supply $::env(IR_MAPS_SUPPLY)
file mkdir $work

# the top's M7 straps over the tile, as the top's database has them (IR_MAPS_STRAPS: net, west and
# east edge in um from the tile's origin), with the vias down to the tile's M6 pins as the top's grid
# makes them
set file [open $::env(IR_MAPS_STRAPS)]
gets $file
set wanted {}
while {[gets $file line] >= 0} {
  lappend wanted [split $line ,]
}
close $file
$block setCoreArea [$block getDieArea]
define_pdn_grid -name top
foreach strap $wanted {
  lassign $strap net west east
  add_pdn_stripe -grid top -layer M7 -nets $net -width [expr {$east - $west}] -pitch [um [[$block getDieArea] dx]] \
    -offset [expr {($west + $east) / 2}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# The grid generator centres a strap on its offset. The straps must stand where the top has them.
set straps [dict create]
set pins [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M6 M7}} {
        dict lappend [expr {[[$box getTechLayer] getName] eq "M7" ? "straps" : "pins"}] $net $box
      }
    }
  }
}
foreach strap $wanted {
  lassign $strap net west east
  set found 0
  foreach box [expr {[dict exists $straps $net] ? [dict get $straps $net] : {}}] {
    if {abs([um [$box xMin]] - $west) < 0.0015 && abs([um [$box xMax]] - $east) < 0.0015} {
      set found 1
    }
  }
  if {!$found} {
    puts "tile: FAIL, no $net strap on M7 from $west to $east um over the tile"
    exit 1
  }
}

# nodes
# A node stands where a strap crosses an M6 pin of its net, as in the top (scripts/ir_maps_top.tcl).
# Each is held at the supply: the solver takes one voltage for all sources of a net, so the top's own
# drop at the nodes is added to this analysis afterwards.
set nodes [dict create VDD 0 VSS 0]
foreach net {VDD VSS} volts [list $supply 0] {
  set sources [open $work/$net.sources.csv w]
  foreach strap [dict get $straps $net] {
    foreach pin [dict get $pins $net] {
      set x1 [expr {max([$strap xMin], [$pin xMin])}]
      set x2 [expr {min([$strap xMax], [$pin xMax])}]
      set y1 [expr {max([$strap yMin], [$pin yMin])}]
      set y2 [expr {min([$strap yMax], [$pin yMax])}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }
      puts $sources [format "%.3f,%.3f,%.3f,%s" [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]] \
        [um [expr {$x2 - $x1}]] $volts]
      dict incr nodes $net
    }
  }
  close $sources
}

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# instance power
# The workload's power of each instance, from scripts/ir_power.tcl, times the specification's margin.
set power_scale $::env(IR_MAPS_SCALE)
if {$::env(IR_MAPS_CASE) ne ""} {
  source $::env(IR_MAPS_CASE)
}
lassign [workload_power $::env(IR_MAPS_POWER_TABLE) $power_scale tile] powered total
puts [format "tile: %d instances draw %.3f mW (%.2f times the workload), %d VDD and %d VSS nodes" \
  $powered [expr {$total * 1e3}] $power_scale [dict get $nodes VDD] [dict get $nodes VSS]]

# analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set voltages $work/$net.voltage.csv
  file delete $voltages $work/$net.current.csv
  analyze_power_grid -net $net -vsrc $work/$net.sources.csv -voltage_file $voltages -enable_em \
    -em_outfile $work/$net.current.csv -error_file $work/$net.errors.txt
  if {![file exists $voltages] || ![file exists $work/$net.current.csv]} {
    puts "tile: FAIL, $net gave no voltages or currents"
    exit 1
  }
}
puts "tile: analysed"
