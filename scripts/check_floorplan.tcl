set design $::env(DESIGN_NAME)
set odb $::env(CHECK_ODB)
read_db $odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# targets, by level
set targets [dict create \
  pip_tile {
    utilization 0.54 aspect 1.6 chains 16 top_layer M6
    sides {west {ctx_in_* scan_in*} east {ctx_out_* scan_out*} north {instr_* cfg_* core_clk rst_n scan_en}
           south {eng_req_* eng_rsp_*}}
  } \
  pip_array {
    tiles 8 region_width 10.0 region_utilization 0.60 chains 17 top_layer M7
    sides {west {ctx_in_* scan_in*} east {ctx_out_* scan_out*}
           north {instr_* ahb_* fab_clk fab_rst_n core_clk core_rst_n scan_en test_mode} south {eng_req_* eng_rsp_*}}
  }]
if {![dict exists $targets $design]} {
  error "no floorplan targets for $design"
}
set target [dict get $targets $design]
# The die's height snaps to whole rows (0.27 um), within 0.004 of the aspect on a 75 um tile.
set aspect_tolerance 0.005

set failures 0
proc item {name passed text} {
  global failures
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# Gives a result, or the first faults in its place.
proc summary {faults text} {
  if {[llength $faults]} {
    return [join [lrange $faults 0 2] {; }][expr {[llength $faults] > 3 ? " and [expr {[llength $faults] - 3}] more" : ""}]
  }
  return $text
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b x0 y0 x1 y1
  set dx [expr {min($a1, $x1) - max($a0, $x0)}]
  set dy [expr {min($b1, $y1) - max($b0, $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Bus and bit of a port or pin name; a scalar is bit -1.
proc split_name {name} {
  if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  set hops 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [incr hops] < 100} {
    set input "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return none
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# standard cells, and blocks from west to east
set cells {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  } else {
    lappend cells $inst
  }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]

puts "check $design: $odb"

# utilization and aspect of a block
if {[dict exists $target utilization]} {
  set limit [dict get $target utilization]
  set used 0.0
  foreach inst $cells {
    set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set share [expr {$used / ([$core dx] * double([$core dy]))}]
  set setting $::env(FLOORPLAN_UTILIZATION)
  item utilization [expr {$share <= $limit && $setting <= $limit}] \
    [format "%.1f%% of the core in cells and taps, FLOORPLAN_UTILIZATION %s; at most %.0f%%" \
      [expr {100 * $share}] $setting [expr {100 * $limit}]]
}
if {[dict exists $target aspect]} {
  set aspect [dict get $target aspect]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  set setting $::env(FLOORPLAN_ASPECT)
  item aspect [expr {abs($ratio - $aspect) <= $aspect_tolerance && abs($setting - $aspect) <= $aspect_tolerance}] \
    [format "die %s x %s um, height %.3f times the width, FLOORPLAN_ASPECT %s; %s within %s" \
      [um [$die dx]] [um [$die dy]] $ratio $setting $aspect $aspect_tolerance]
}

# tiles in one row, unflipped, at a pitch of tile width and channel
if {[dict exists $target tiles]} {
  set faults {}
  if {[llength $tiles] != [dict get $target tiles]} {
    lappend faults "[llength $tiles] tiles, not [dict get $target tiles]"
  }
  set first [lindex $tiles 0]
  foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
      lappend faults "[$tile getName] is [$tile getOrient]"
    }
    if {[[$tile getBBox] yMin] != [[$first getBBox] yMin]} {
      lappend faults "[$tile getName] is out of the row"
    }
    if {[$tile getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "[$tile getName] is [$tile getPlacementStatus]"
    }
  }
  set pitches {}
  for {set index 1} {$index < [llength $tiles]} {incr index} {
    lappend pitches [expr {[lindex [box [lindex $tiles $index]] 0] - [lindex [box [lindex $tiles $index-1]] 0]}]
  }
  if {[llength [lsort -unique $pitches]] > 1} {
    lappend faults "pitches of [join [lmap pitch [lsort -unique $pitches] {um $pitch}] {, }] um"
  }
  set width [[$first getBBox] getDX]
  set pitch [lindex $pitches 0]
  item tiles [expr {![llength $faults]}] [summary $faults \
    "[llength $tiles] [[$first getMaster] getName] in one row at y [um [[$first getBBox] yMin]] um, R0, pitch\
 [um $pitch] um (tile [um $width] + channel [um [expr {$pitch - $width}]])"]
}

# regions of the top: zones, channels, bands, and the bands' parts over and under each tile
if {[dict exists $target region_width]} {
  lassign [box [lindex $tiles 0]] row_left row_bottom - row_top
  set row_right [lindex [box [lindex $tiles end]] 2]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_left die_bottom die_right die_top
  set regions [list [list "west zone" $die_left $die_bottom $row_left $die_top]]
  for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
    lappend regions [list "channel $index" [lindex [box [lindex $tiles $index]] 2] $row_bottom \
      [lindex [box [lindex $tiles $index+1]] 0] $row_top]
  }
  lappend regions [list "east zone" $row_right $die_bottom $die_right $die_top]
  lappend regions [list "north band" $row_left $row_top $row_right $die_top]
  lappend regions [list "south band" $row_left $die_bottom $row_right $row_bottom]
  set index 0
  foreach tile $tiles {
    lassign [box $tile] x0 - x1 -
    lappend regions [list "north band, tile $index" $x0 $row_top $x1 $die_top]
    lappend regions [list "south band, tile $index" $x0 $die_bottom $x1 $row_bottom]
    incr index
  }

  # Utilization is the standard cells' area, taps included, over the rows' area in the region.
  set rows [lmap row [$block getRows] {box $row}]
  set cell_boxes [lmap inst $cells {box $inst}]
  set widest {"" 0}
  set fullest {"" 0.0}
  set over {}
  foreach region $regions {
    set name [lindex $region 0]
    set area [lrange $region 1 4]
    lassign $area x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$width > [lindex $widest 1]} {
      set widest [list $name $width]
    }
    set free [tcl::mathop::+ 0.0 {*}[lmap row $rows {overlap $row $area}]]
    set used [tcl::mathop::+ 0.0 {*}[lmap cell $cell_boxes {overlap $cell $area}]]
    set share [expr {$free > 0 ? $used / $free : 0.0}]
    if {$share > [lindex $fullest 1]} {
      set fullest [list $name $share]
    }
    if {$share > [dict get $target region_utilization]} {
      lappend over [format "%s at %.1f%%" $name [expr {100 * $share}]]
    }
  }
  set limit [dict get $target region_width]
  item "region widths" [expr {[lindex $widest 1] <= round($limit * $dbu)}] \
    [format "widest %s, %s um, of %d regions; at most %s um" [lindex $widest 0] [um [lindex $widest 1]] \
      [llength $regions] $limit]
  set limit [dict get $target region_utilization]
  item "region utilization" [expr {![llength $over]}] [summary $over \
    [format "fullest %s, %.1f%%; at most %.0f%%" [lindex $fullest 0] [expr {100 * [lindex $fullest 1]}] \
      [expr {100 * $limit}]]]

  # keep-outs
  set intruders {}
  set tile_boxes [lmap tile $tiles {box $tile}]
  foreach inst $cells cell $cell_boxes {
    foreach tile $tile_boxes {
      if {[overlap $cell $tile] > 0} {
        lappend intruders "[$inst getName] over a tile"
      }
    }
  }
  item keep-outs [expr {![llength $intruders]}] [summary $intruders \
    "no standard cell over the [llength $tiles] tiles"]
}

# signal ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports $bterm
  }
}

# pin sides
set misplaced {}
foreach bterm $ports {
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  lassign [box $bterm] x0 y0 x1 y1
  set edge inside
  if {$x0 == [$die xMin]} {
    set edge west
  } elseif {$x1 == [$die xMax]} {
    set edge east
  } elseif {$y0 == [$die yMin]} {
    set edge south
  } elseif {$y1 == [$die yMax]} {
    set edge north
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name has no place"
  } elseif {$side eq ""} {
    lappend misplaced "$name has no side"
  } elseif {$edge ne $side} {
    lappend misplaced "$name on the $edge edge, not the $side"
  }
}

# The core clock enters at the centre of the north edge: over the middle channel at the top.
set clock [$block findBTerm core_clk]
lassign [box $clock] x0 - x1 -
set x [expr {($x0 + $x1) / 2}]
if {[llength $tiles]} {
  set middle [expr {[llength $tiles] / 2}]
  set from [lindex [box [lindex $tiles $middle-1]] 2]
  set to [lindex [box [lindex $tiles $middle]] 0]
  if {$x < $from || $x > $to} {
    lappend misplaced "core_clk at x [um $x] um, not over the middle channel"
  }
} elseif {abs($x - ([$die xMin] + [$die xMax]) / 2) > $dbu} {
  lappend misplaced "core_clk at x [um $x] um, not at the centre"
}

# At the top a tile's share of a bus lies over or under that tile, the context inputs and the core
# chains level with the first tile's inputs and the last tile's outputs, and each context output
# within a row's height of the row of the egress register that drives it, which may lie in a band
# beside the last tile.
if {[llength $tiles]} {
  set widths {}
  foreach iterm [[lindex $tiles 0] getITerms] {
    dict incr widths [lindex [split_name [[$iterm getMTerm] getName]] 0]
  }
  set egress {}
  foreach inst $cells {
    set name [regsub -all {\\} [regsub {\$_[A-Z0-9_]+$} [$inst getName] {}] {}]
    if {[string match ctx_out_* $name]} {
      dict set egress $name $inst
    }
  }
  foreach bterm $ports {
    set name [$bterm getName]
    lassign [split_name $name] base bit
    lassign [box $bterm] x0 y0 x1 y1
    if {[regexp {^(instr|eng)_} $base] && [dict exists $widths $base]} {
      set tile [lindex $tiles [expr {max($bit, 0) / [dict get $widths $base]}]]
      lassign [box $tile] left - right -
      if {$x0 < $left || $x1 > $right} {
        lappend misplaced "$name not over or under [$tile getName]"
      }
    }
    if {$base eq "ctx_out_data" || $base eq "ctx_out_ptr" || $base eq "ctx_out_valid"} {
      if {![dict exists $egress $name]} {
        lappend misplaced "$name has no egress register"
        continue
      }
      lassign [box [dict get $egress $name]] - y2 - y3
      if {abs(($y0 + $y1) / 2.0 - ($y2 + $y3) / 2.0) > $y3 - $y2} {
        lappend misplaced "$name not level with its egress register's row"
      }
    } elseif {[regexp {^(ctx|scan)_(in|out)} $base -> - side] && $bit < 16} {
      set tile [lindex $tiles [expr {$side eq "in" ? 0 : "end"}]]
      set pin [$tile findITerm [expr {$bit < 0 ? $base : "$base\[$bit\]"}]]
      if {$pin ne "NULL"} {
        lassign [box $pin] - y2 - y3
        if {abs(($y0 + $y1) / 2.0 - ($y2 + $y3) / 2.0) > 0.05 * $dbu} {
          lappend misplaced "$name not level with [$tile getName]"
        }
      }
    }
  }
}
item pins [expr {![llength $misplaced]}] [summary $misplaced "[llength $ports] signal ports on their sides"]

# scan chains: traced from each scan input port through flops, buffers and tiles to a scan output
set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops $inst 1
  }
}

# The next scan element on a net, through buffers, as {kind object}: kind flop, tile, port, none or
# fork.
proc next_element {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        if {[string match scan_in* $pin]} {
          lappend found [list tile $iterm]
        }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return [list [expr {[llength $found] ? "fork" : "none"}] {}]
}

# A stretch of a chain, which ends where the chain leaves this level, must not end on a flop that
# PLACE_SCAN_NOT_LAST names (a synchronizer's first stage).
proc not_last {chain last where} {
  if {$last eq "" || ![info exists ::env(PLACE_SCAN_NOT_LAST)]} {
    return
  }
  foreach pattern $::env(PLACE_SCAN_NOT_LAST) {
    if {[string match $pattern [$last getName]]} {
      lappend ::mixed "chain $chain leaves [$last getName] for $where"
      return
    }
  }
}

set chains 0
set broken {}
set mixed {}
set on_chain {}
foreach bterm [$block getBTerms] {
  lassign [split_name [$bterm getName]] base chain
  if {$base ne "scan_in"} {
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set passed {}
  set last ""
  set kind ""
  while {$net ne "NULL"} {
    lassign [next_element $net] kind object
    if {$kind eq "flop"} {
      if {[dict exists $on_chain $object]} {
        lappend broken "chain $chain meets [$object getName] twice"
        break
      }
      dict set on_chain $object $chain
      dict set clocks [clock_port [$object findITerm CLK]] 1
      set last $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "tile"} {
      set tile [$object getInst]
      set bit [lindex [split_name [[$object getMTerm] getName]] 1]
      if {$bit != $chain} {
        lappend broken "chain $chain enters [$tile getName] at its chain $bit"
        break
      }
      lappend passed $tile
      dict set clocks [clock_port [$tile findITerm core_clk]] 1
      not_last $chain $last [$tile getName]
      set last ""
      set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
    } elseif {$kind eq "port"} {
      lassign [split_name [$object getName]] out_base out_bit
      if {$out_base eq "scan_out" && $out_bit == $chain} {
        incr chains
      } else {
        lappend broken "chain $chain ends at [$object getName]"
      }
      break
    } else {
      lappend broken "chain $chain [expr {$kind eq "fork" ? "forks" : "breaks"}] after\
 [expr {$last eq "" ? [$net getName] : [$last getName]}]"
      break
    }
  }
  if {$net eq "NULL"} {
    lappend broken "chain $chain breaks at an open pin"
  }
  if {[dict size $clocks] > 1} {
    lappend mixed "chain $chain on [join [dict keys $clocks] {, }]"
  }
  if {$kind eq "port"} {
    not_last $chain $last scan_out
  }
  if {[llength $passed] && $passed ne $tiles} {
    lappend broken "chain $chain passes [llength $passed] tiles, not all in order"
  }
}
set wanted [dict get $target chains]
set text "$chains chains from scan_in to scan_out, $wanted wanted"
if {[llength $tiles]} {
  append text "; the core chains pass the tiles in order"
}
item "scan chains" [expr {$chains == $wanted && ![llength $broken]}] [summary $broken $text]
item "scan flops" [expr {[dict size $on_chain] == [dict size $scan_flops]}] \
  "[dict size $on_chain] of [dict size $scan_flops] scan flops on a chain"
item "scan clocks" [expr {![llength $mixed]}] [summary $mixed \
  "no chain mixes clocks or leaves this level from a flop that PLACE_SCAN_NOT_LAST names"]

# routing layers: the flow's settings and the signal pins
set top [dict get $target top_layer]
set top_level [[$tech findLayer $top] getRoutingLevel]
set faults {}
foreach setting {FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS} {
  set highest [lindex [split $::env($setting) -] end]
  set layer [$tech findLayer $highest]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend faults "$setting $::env($setting) reaches $highest"
  }
}
foreach bterm $ports {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
item layers [expr {![llength $faults]}] [summary $faults \
  "signals on $top and below: FLOW_SIGNAL_LAYERS $::env(FLOW_SIGNAL_LAYERS), FLOW_CLOCK_LAYERS\
 $::env(FLOW_CLOCK_LAYERS), pins"]

if {$failures} {
  puts "check $design: $failures items failed"
  exit 1
}
puts "check $design: all items passed"
