set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Port names of a bus, or the scalar port itself, lowest bit first.
proc bus {name {first 0} {last -1}} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*?)\\?\[(\d+)\\?\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  set ports {}
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry bit port
    if {$bit >= $first && ($last < 0 || $bit <= $last)} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "no port $name"
  }
  return $ports
}

# Places the pins in order at even steps between two points of one edge, each in the middle of its step.
proc spread {ports edge layer from to} {
  global die_right die_top
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west { place_pin -pin_name $port -layer $layer -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east { place_pin -pin_name $port -layer $layer -location [list $die_right $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer $layer -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer $layer -location [list $position $die_top] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Pins snap to the nearest track, which the placer reports for nearly every pin.
suppress_message PPL 70

# context edges
# Word w of the data bus lies in the w-th band from the bottom, with scan chain w beside it and the
# valid, pointer and tag bits between words 7 and 8. Both edges use one order, so bit b of ctx_in
# and ctx_out lie at the same height.
foreach side {in out} edge {west east} {
  set ports {}
  for {set word 0} {$word < 16} {incr word} {
    lappend ports {*}[bus ctx_${side}_data [expr {32 * $word}] [expr {32 * $word + 31}]]
    lappend ports [lindex [bus scan_$side] $word]
    if {$word == 7} {
      lappend ports {*}[bus ctx_${side}_valid] {*}[bus ctx_${side}_ptr] {*}[bus ctx_${side}_tag]
    }
  }
  spread $ports $edge M4 $core_bottom $core_top
}

# north edge, clock at the centre
set centre [expr {($core_left + $core_right) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
set west_half [concat [bus cfg_wdata] [bus cfg_addr] [bus cfg_we] [bus instr_valid] [bus instr_data 0 107] [bus rst_n]]
set east_half [concat [bus scan_en] [bus instr_data 108 255]]
spread $west_half north M5 $core_left [expr {$centre - 0.5}]
spread $east_half north M5 [expr {$centre + 0.5}] $core_right

# south edge: request under the key register, response towards the merge in the east
spread [concat [bus eng_req_valid] [bus eng_req_key] [bus eng_rsp_valid] [bus eng_rsp_data]] south M5 $core_left $core_right

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}
