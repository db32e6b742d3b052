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

# Places a pin on an edge, at a position along it.
proc put {port edge position} {
  global die_right die_top
  switch $edge {
    west { place_pin -pin_name $port -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    east { place_pin -pin_name $port -layer M4 -location [list $die_right $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    south { place_pin -pin_name $port -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    north { place_pin -pin_name $port -layer M5 -location [list $position $die_top] -pin_size {0.024 0.192} -force_to_die_boundary }
  }
}

# Places pins in order at even steps between two points of one edge.
proc spread {ports edge from to} {
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    put $port $edge $position
    set position [expr {$position + $step}]
  }
}

# Pins snap to the nearest track, which the placer reports for nearly every pin.
suppress_message PPL 70

# context and core scan chains, level with the first tile's inputs and with the egress registers'
# rows
source $::env(FLOORPLAN_SOURCES)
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
put core_clk north $centre
put core_rst_n north [expr {$centre - 0.96}]
put scan_en north [expr {$centre + 0.96}]
put test_mode north [expr {$centre + 1.44}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}
