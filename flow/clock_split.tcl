# Clock pins over the slew limit: a leaf net of the tree can gather registers far apart (run A24:
# seven link registers 73 um north of their leaf buffer, 63.5 ps at TT against 60; run R2's tile:
# one register 68 um south of its leaf, 77.0 ps). Those pins move to a buffer of the tree's kind
# placed halfway between the leaf buffer and them. Returns the number of buffers.
proc split_slow_clock_pins {stage limit buffer} {
  set block [ord::get_db_block]
  set slow [dict create]
  set slow_nets [dict create]
  # A hardened block's clock pin stays on its branch, balanced as it is.
  foreach pin [all_registers -clock_pins] {
    if {![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock] && [get_property $pin slew_max] > $limit} {
      set net [get_nets -of_objects $pin]
      dict lappend slow [get_full_name $net] $pin
      dict set slow_nets [get_full_name $net] $net
    }
  }
  set index 0
  dict for {name pins} $slow {
    set net [dict get $slow_nets $name]
    # A net with no other load gains nothing from a buffer.
    if {[llength $pins] == [llength [get_pins -of_objects $net -filter "direction == input"]]} {
      puts "$stage: [llength $pins] clock pins of $name over $limit ps are all its loads, and stay"
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set origin [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set dbu [$block getDefUnits]
    set x [expr {([lindex $origin 0] + $x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {([lindex $origin 1] + $y / [llength $pins]) / 2.0 / $dbu}]
    incr index
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${stage}_clock_split_$index -net_name ${stage}_clock_split_net_$index
    # The new net's name gets a number appended, so it is found from a moved pin.
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    puts [format "%s: %d clock pins of %s over %.1f ps moved to a buffer at (%.1f, %.1f)" \
      $stage [llength $pins] $name $limit $x $y]
  }
  return $index
}
