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

# Registers far from their leaf buffer, right after the tree is built: the stock tree builder
# clustered the tile's few ungated registers, which lie all over the tile, on two leaves, and run R2
# left one of them 68 um from its buffer (77.0 ps of clock slew at TT against 60). Moved after
# routing to a buffer of their own behind that leaf (run R2b), it came 60.7 ps after the mean
# arrival against a port skew of 44.45 ps. So each group of registers more than `reach` um from
# their leaf buffer gets a buffer of the leaf's own cell at their centre, on the net that feeds the
# leaf: a leaf of their own, one level of the tree as the old one was, built before timing repair,
# legalization and routing. Returns the number of buffers.
proc relay_far_sinks {stage reach} {
  set block [ord::get_db_block]
  set limit [expr {round($reach * [$block getDefUnits])}]
  set index 0
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
  foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    set input [$leaf findITerm A]
    if {![string match BUF* [[$leaf getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set far {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [$inst isBlock] || ![[$inst getMaster] isSequential]
          || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) > $limit} {
        lappend far [list $iterm $x $y]
      }
    }
    # groups of registers within half the reach of the group's first one
    while {[llength $far]} {
      lassign [lindex $far 0] - first_x first_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $limit / 2} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      incr index
      set buffer [odb::dbInst_create $block [$leaf getMaster] ${stage}_clock_relay_$index]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set relay [odb::dbNet_create $block ${stage}_clock_relay_net_$index]
      $relay setSigType CLOCK
      [$buffer findITerm A] connect [$input getNet]
      [$buffer findITerm Y] connect $relay
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $relay
      }
      puts [format "%s: %d registers of %s over %.0f um from %s moved to a leaf of their own at (%.1f, %.1f)" \
        $stage [llength $group] [$net getName] $reach [$leaf getName] \
        [expr {$sum_x / [llength $group] / double([$block getDefUnits])}] \
        [expr {$sum_y / [llength $group] / double([$block getDefUnits])}]]
    }
  }
  return $index
}
