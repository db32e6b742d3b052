set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]
set first [lindex $tiles 0]
set last [lindex $tiles end]

# Bits of a port bus as {bit port} pairs, lowest bit first; a scalar port is bit -1.
proc bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list -1 $port]
    }
    if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [concat {*}[lsort -integer -index 0 $bits]]
}

# Centre of a tile pin, by bus and bit.
proc tile_pin {tile name bit} {
  set pin [expr {$bit < 0 ? $name : "$name\[$bit\]"}]
  set iterm [$tile findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$tile getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# South and north pins keep off the M7 strap pairs (flow/pip_array_straps.tcl). Under a strap the
# grid's via stacks take M2 to M6 at every rail, the first rail lies 0.24 um inside the die edge, and
# a pin there reaches the core only by a bend on M5 at the edge: in run A7 that left 49 routing
# violations, 28 DRC violations (M5.AUX.3, M5.S.2) and two shorts. Such a pin moves to the nearest M5
# track that lies KEEP_OFF from each pair and that no other pin has taken.
foreach file $::env(FLOORPLAN_SOURCES) {
  source $file
}
set keep_off 0.072
set blocked [lmap pair [strap_pairs] {list [expr {[lindex $pair 0] - $keep_off}] [expr {[lindex $pair 1] + $keep_off}]}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin - track_step
set taken {}

proc track_x {index} {
  global track_origin track_step dbu
  return [expr {double($track_origin + $index * $track_step) / $dbu}]
}

proc track_free {edge index} {
  global blocked taken
  if {[dict exists $taken $edge,$index]} {
    return 0
  }
  set x [track_x $index]
  foreach window $blocked {
    if {$x >= [lindex $window 0] && $x <= [lindex $window 1]} {
      return 0
    }
  }
  return 1
}

# The free track nearest to a position on the south or north edge, which it takes.
proc take_track {edge position} {
  global track_origin track_step dbu taken
  set index [expr {round(($position * $dbu - $track_origin) / $track_step)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {[track_free $edge $candidate]} {
        dict set taken $edge,$candidate 1
        return [track_x $candidate]
      }
    }
  }
  error "no free M5 track on the $edge edge within 400 tracks of $position um"
}

# Places a pin on an edge, at a position along it; on the south and north edges at the nearest free
# track, unless held there (-hold, for the clock and its neighbours over the middle channel, which
# lie between the straps of that channel's pair or clear of it).
proc put {port edge position {hold ""}} {
  global die_right die_top taken track_origin track_step dbu
  if {$edge in {south north}} {
    if {$hold eq "-hold"} {
      dict set taken $edge,[expr {round(($position * $dbu - $track_origin) / $track_step)}] 1
    } else {
      set position [take_track $edge $position]
    }
  }
  switch $edge {
    west { place_pin -pin_name $port -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    east { place_pin -pin_name $port -layer M4 -location [list $die_right $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    south { place_pin -pin_name $port -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    north { place_pin -pin_name $port -layer M5 -location [list $position $die_top] -pin_size {0.024 0.192} -force_to_die_boundary }
  }
}

# Places pins in order at even steps over the free tracks between two points of the south or north
# edge.
proc spread {ports edge from to} {
  global track_origin track_step dbu
  set free {}
  for {set index [expr {int(ceil(($from * $dbu - $track_origin) / $track_step))}]} {[track_x $index] <= $to} {incr index} {
    if {[track_free $edge $index]} {
      lappend free $index
    }
  }
  if {[llength $free] < [llength $ports]} {
    error "[llength $ports] pins but [llength $free] free tracks between $from and $to um on the $edge edge"
  }
  set count [llength $ports]
  foreach port $ports k [lsearch -all $ports *] {
    put $port $edge [track_x [lindex $free [expr {int(($k + 0.5) * [llength $free] / $count)}]]]
  }
}

# Pins snap to the nearest track, which the placer reports for nearly every pin.
suppress_message PPL 70

# context and core scan chains, level with the first tile's inputs and with the egress registers'
# rows
set heights [egress_port_heights]
foreach field {valid ptr data} {
  foreach {bit port} [bits ctx_in_$field] {
    put $port west [lindex [tile_pin $first ctx_in_$field $bit] 1]
  }
  foreach {bit port} [bits ctx_out_$field] {
    put $port east [expr {[dict get $heights [regsub -all {\\} $port {}]] / $dbu}]
  }
}
foreach side {in out} edge {west east} tile [list $first $last] {
  foreach {bit port} [bits scan_$side] {
    if {[$tile findITerm "scan_$side\[$bit\]"] ne "NULL"} {
      put $port $edge [lindex [tile_pin $tile scan_$side $bit] 1]
    }
  }
}

# instructions over their tile, engine ports under it, each above or below the tile pin of its bit
# Tile i's bits of a port are bits i * width to i * width + width - 1, width the tile pin's.
foreach {name edge width} {instr_valid north 1 instr_data north 256 eng_req_valid south 1 eng_req_key south 128
                           eng_rsp_valid south 1 eng_rsp_data south 64} {
  foreach {bit port} [bits $name] {
    set tile [lindex $tiles [expr {$bit / $width}]]
    put $port $edge [lindex [tile_pin $tile $name [expr {$width > 1 ? $bit % $width : -1}]] 0]
  }
}

# AHB port and fabric clock and reset over the north corner of the west zone, the chains that the
# tiles lack in the north band
set west_zone [expr {double([[$first getBBox] xMin]) / $dbu}]
set ports {}
foreach name {fab_clk fab_rst_n ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hready ahb_hreadyout ahb_hresp
              ahb_hwdata ahb_hrdata} {
  foreach {bit port} [bits $name] {
    lappend ports $port
  }
}
spread $ports north 0.5 [expr {$west_zone - 0.5}]
set band_middle [expr {($die_top + double([[$first getBBox] yMax]) / $dbu) / 2}]
foreach side {in out} edge {west east} {
  foreach {bit port} [bits scan_$side] {
    if {[$first findITerm "scan_$side\[$bit\]"] eq "NULL"} {
      put $port $edge $band_middle
    }
  }
}

# core clock over the middle channel, the core reset and test controls beside it
set west_tile [lindex $tiles [expr {[llength $tiles] / 2 - 1}]]
set east_tile [lindex $tiles [expr {[llength $tiles] / 2}]]
set centre [expr {([[$west_tile getBBox] xMax] + [[$east_tile getBBox] xMin]) / 2.0 / $dbu}]
put core_clk north $centre -hold
put core_rst_n north [expr {$centre - 0.96}] -hold
put scan_en north [expr {$centre + 0.96}] -hold
put test_mode north [expr {$centre + 1.44}] -hold

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}
