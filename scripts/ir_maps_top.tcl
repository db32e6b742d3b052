source scripts/ir_inputs.tcl
read_database $::env(IR_MAPS_ODB) maps
set work $::env(IR_MAPS_WORK)
set supply $::env(IR_MAPS_SUPPLY)
set scale $::env(IR_MAPS_SCALE)
file mkdir $work

# the current flow's grid, laid afresh on an older database for development
if {$::env(IR_MAPS_STEP) eq "straps" && $::env(IR_MAPS_GRID)} {
  source scripts/grid_afresh.tcl
  write_db $work/top.odb
}

# The kit gives M8 and M9 no resistance; they take 0.01 kohm/um at their 40 nm minimum width (0.4
# ohm a square), as sign-off does.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# tiles, west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]
if {![llength $tiles]} {
  puts "maps: FAIL, no tile in $::env(IR_MAPS_ODB)"
  exit 1
}

# top straps by net and layer
set straps [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M7 M9}} {
        dict lappend straps $net,[[$box getTechLayer] getName] $box
      }
    }
  }
  foreach layer {M7 M9} {
    if {![dict exists $straps $net,$layer]} {
      puts "maps: FAIL, the top has no $net straps on $layer"
      exit 1
    }
  }
}

# M6 supply pins of each tile, by net, as {west south east north} in database units
# The tiles stand unrotated (the floorplan check holds them so).
proc tile_pins {tile net} {
  if {[$tile getOrient] ne "R0"} {
    puts "maps: FAIL, [$tile getName] stands at [$tile getOrient]"
    exit 1
  }
  set x [[$tile getBBox] xMin]
  set y [[$tile getBBox] yMin]
  set pins {}
  foreach term [[$tile getMaster] getMTerms] {
    if {[$term getName] ne $net} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend pins [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] \
            [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
  return $pins
}

# The straps over each tile, for its own analysis: those that cross its M6 pins of their net, as
# west and east edge from the tile's origin.
if {$::env(IR_MAPS_STEP) eq "straps"} {
  set file [open $work/straps.csv w]
  puts $file "tile,name,net,west,east"
  set tile_file [open $work/tiles.csv w]
  puts $tile_file "tile,name,x,y,width,height"
  set index 0
  foreach tile $tiles {
    set box [$tile getBBox]
    puts $tile_file [format "%d,%s,%.4f,%.4f,%.4f,%.4f" $index [$tile getName] [um [$box xMin]] [um [$box yMin]] \
      [um [$box getDX]] [um [$box getDY]]]
    foreach net {VDD VSS} {
      set pins [tile_pins $tile $net]
      if {![llength $pins]} {
        puts "maps: FAIL, tile $index has no M6 pin on $net"
        exit 1
      }
      set count 0
      foreach strap [dict get $straps $net,M7] {
        foreach pin $pins {
          lassign $pin west south east north
          if {[$strap xMin] < $east && [$strap xMax] > $west && [$strap yMin] < $north && [$strap yMax] > $south} {
            puts $file [format "%d,%s,%s,%.4f,%.4f" $index [$tile getName] $net [um [expr {[$strap xMin] - [$box xMin]}]] \
              [um [expr {[$strap xMax] - [$box xMin]}]]]
            incr count
            break
          }
        }
      }
      if {!$count} {
        puts "maps: FAIL, no $net strap on M7 crosses the M6 pins of tile $index"
        exit 1
      }
    }
    incr index
  }
  close $file
  close $tile_file
  set file [open $work/die.csv w]
  puts $file "width,height\n[um [[$block getDieArea] dx]],[um [[$block getDieArea] dy]]"
  close $file
  puts "maps: straps over [llength $tiles] tiles written"
  exit
}

# bump map: each rail fed at its points on M9, each a square of its strap's width
foreach net {VDD VSS} {
  set points($net) [bump_points $::env(IR_MAPS_SOURCES) $net maps]
}
foreach net {VDD VSS} volts [list $supply 0] {
  set sources [open $work/$net.sources.csv w]
  foreach {x y} $points($net) {
    set width ""
    foreach strap [dict get $straps $net,M9] {
      if {[um [$strap xMin]] <= $x && $x <= [um [$strap xMax]] && [um [$strap yMin]] <= $y && $y <= [um [$strap yMax]]} {
        set width [um [$strap getDX]]
        break
      }
    }
    if {$width eq ""} {
      puts "maps: FAIL, the $net feed point ($x, $y) is on no M9 strap of its rail"
      exit 1
    }
    puts $sources "$x,$y,$width,$volts"
  }
  close $sources
  puts "maps: $net fed at [expr {[llength $points($net)] / 2}] points on M9"
}

# nodes over the tiles
# A node stands where an M7 strap of the top crosses an M6 supply pin of a tile of its net, over the
# vias between them. The tile's current is drawn at these nodes, each node's share as the tile's own
# analysis with every node held at the supply gives it (IR_MAPS_LOADS: tile, net, x and y from the
# tile's origin, amperes).
if {![file exists $::env(IR_MAPS_LOADS)]} {
  puts "maps: FAIL, no node currents $::env(IR_MAPS_LOADS)"
  exit 1
}
set loads [dict create]
set file [open $::env(IR_MAPS_LOADS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] index net x y amps
  dict set loads $index,$net,$x,$y $amps
}
close $file

m7_pin_masters $work ir_load
set load_insts [dict create VDD {} VSS {}]
set nodes [open $work/nodes.csv w]
puts $nodes "load,tile,net,x,y"
set index 0
foreach tile $tiles {
  set origin_x [[$tile getBBox] xMin]
  set origin_y [[$tile getBBox] yMin]
  foreach net {VDD VSS} {
    set count 0
    foreach strap [dict get $straps $net,M7] {
      foreach pin [tile_pins $tile $net] {
        lassign $pin west south east north
        set x1 [expr {max([$strap xMin], $west)}]
        set x2 [expr {min([$strap xMax], $east)}]
        set y1 [expr {max([$strap yMin], $south)}]
        set y2 [expr {min([$strap yMax], $north)}]
        if {$x1 >= $x2 || $y1 >= $y2} {
          continue
        }
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        set key [format "%d,%s,%.3f,%.3f" $index $net [um [expr {$x - $origin_x}]] [um [expr {$y - $origin_y}]]]
        if {![dict exists $loads $key]} {
          puts "maps: FAIL, tile $index has a $net node at [lrange [split $key ,] 2 3] that its own analysis does not have"
          exit 1
        }
        set name ir_load_${index}_${net}_$count
        set load [m7_pin_instance ir_load $name $net $x $y]
        dict lappend load_insts $net [list $load [dict get $loads $key]]
        dict unset loads $key
        puts $nodes "$name,$key"
        incr count
      }
    }
  }
  incr index
}
close $nodes
if {[dict size $loads]} {
  puts "maps: FAIL, [dict size $loads] nodes of the tiles' analysis, the first [lindex [dict keys $loads] 0], are not in the top"
  exit 1
}

# supply pins
# Cells added after the grid stage reach the rails by abutment but may not be on the nets yet.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# instance power
# The tiles draw nothing of their own here: their current is in the loads on their nodes.
set power [power_report $::env(IR_MAPS_POWER) maps]
set total 0.0
set unlisted 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ir_load_* $name] || [[$inst getMaster] getType] eq "BLOCK"} {
    set watts 0.0
    dict unset power $name
  } elseif {[dict exists $power $name]} {
    set watts [expr {[dict get $power $name] * $scale}]
    dict unset power $name
  } else {
    set watts 0.0
    incr unlisted
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
if {[dict size $power]} {
  puts "maps: FAIL, [dict size $power] instances of the power report are not in the database, the first\
    [lindex [dict keys $power] 0]"
  exit 1
}

# A load's power is its node's current at the supply, which is how the solver turns power into current
# on either rail.
set tile_amps 0.0
foreach net {VDD VSS} {
  foreach entry [dict get $load_insts $net] {
    lassign $entry load amps
    psm::set_inst_power $load [sta::cmd_scene] [expr {$amps * $supply}]
    if {$net eq "VDD"} {
      set tile_amps [expr {$tile_amps + $amps}]
    }
  }
}
puts [format "maps: top cells %.3f mW at %.2f times the report, %d instances it does not list; tiles %.2f mA at %d loads" \
  [expr {$total * 1e3}] $scale $unlisted [expr {$tile_amps * 1e3}] [llength [dict get $load_insts VDD]]]

# The failing cases edit the power or the grid here.
if {$::env(IR_MAPS_CASE) ne ""} {
  source $::env(IR_MAPS_CASE)
}

# analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set voltages $work/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $work/$net.sources.csv -voltage_file $voltages -error_file $work/$net.errors.txt
  if {![file exists $voltages]} {
    puts "maps: FAIL, $net gave no voltages"
    exit 1
  }
}
puts "maps: top analysed"
