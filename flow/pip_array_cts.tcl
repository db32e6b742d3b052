# The top's clock tree: the clock tree stage (flow/cts.tcl) with the tree step replaced.
#
# The stock tree builder, given the tiles' clock pins as sinks with their insertion from the tile
# views, reached the pins at about 303 ps and the top's registers at 580 to 702 ps at SS, against
# the tiles' boundary registers at about 510 ps: it balances the branches behind the top's clock
# gates coarsely (run A3). Left to build the top registers' tree from the clock port, it ran its
# trunk straight across the tiles, where the top has no horizontal layer, and its latest branch
# reached 579 ps (run A5). With one trunk for both (run A7, as trial A6), the register feed at three
# tile pitches drove the taps of the outer channel and of the zone on one net of 283 um, through a
# long-wire buffer: on the global route's wires its taps came 65 to 100 ps later than the placement's
# estimate had them, and the east zone's registers reached 662 ps.
#
# So the tree is built in three steps:
# 1. a trunk of its own along the north band, an H-tree to the eight tile pins with a buffer at the
#    end of every channel and one above each tile pin, and register feeds towards the zones: one at
#    three tile pitches for the outer channel, and one at the north end of each zone;
# 2. the top's registers and clock gates on taps at the ends of their columns, in their band, or at
#    the middle of their zone, whose trees, and those behind the clock gates, the stock tree builder
#    builds; the south tap of an outer channel has a buffer of its own at the channel's north end;
# 3. delay on every branch that is early: each clock gate and each ungated register of core_clk
#    gets a chain of delay cells ahead of it, until its registers arrive with the latest of them,
#    and each tile pin's buffer gets a chain until the tile's boundary registers (pin arrival plus
#    CTS_TILE_BOUNDARY) arrive with them too.
# Arrivals are read at SS from the global route's wires (CTS_ROUTE_OPTIONS), as the mean of the early
# and late arrival of the rising edge. The tiles and the top's registers share the trunk, which takes the
# derates off that part of their clock paths.

rename clock_tree_synthesis stock_clock_tree_synthesis

source flow/pip_array_repair.tcl
source flow/pip_array_nets.tcl
source flow/pip_array_arrival.tcl

# A branch's offset in ps from the registers' target: the first entry of CTS_BRANCH_OFFSETS (pairs of
# a name part and ps) whose name part its branch point's or first register's name holds, else 0.
proc top_tree::offset {point registers} {
  if {![llength $registers] || ![info exists ::env(CTS_BRANCH_OFFSETS)]} {
    return 0
  }
  set name "$point [get_full_name [[lindex $registers 0] instance]]"
  foreach {part ps} $::env(CTS_BRANCH_OFFSETS) {
    if {[string first $part $name] >= 0} {
      return $ps
    }
  }
  return 0
}

# the tiles' clock pins, as odb terminals
proc top_tree::tile_pins {} {
  variable clock
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
      lappend pins [$inst findITerm $clock]
    }
  }
  if {[llength $pins] != 8} {
    error "top tree: [llength $pins] tile clock pins, not 8"
  }
  return $pins
}

# The point at which a register's branch is delayed: its own clock pin, or the clock input of the
# first clock gate above it.
proc top_tree::branch_point {pin} {
  set current $pin
  while {1} {
    set net [$current getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $pin
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return $pin
    }
    set current [$inst findITerm A]
  }
}

# Arrivals are read on a legal placement, since legalizing the tree's cells moved branches by 20 to
# 30 ps, and on the global route's wires: the placement's estimate put some branches 65 to 100 ps
# early (run A7). The first update routes every net, each later one only the changed nets.
proc top_tree::update {} {
  variable routed
  if {[info exists routed]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental {*}$::env(CTS_ROUTE_OPTIONS)
  } else {
    detailed_placement
    global_route {*}$::env(CTS_ROUTE_OPTIONS)
    set routed 1
  }
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

# Locks every cell from the clock port down to the given clock pins (odb terminals), so that later
# legalizing leaves the balanced tree in place, and returns their number.
proc top_tree::lock {pins} {
  set count 0
  foreach pin $pins {
    set current $pin
    while {1} {
      set driver ""
      foreach iterm [[$current getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        break
      }
      $inst setPlacementStatus LOCKED
      incr count
      set current [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$current eq "NULL"} {
        break
      }
    }
  }
  return $count
}

# Inserts a cell ahead of the load pins (odb terminals) at their centre, and returns the new
# instance's input terminal.
proc top_tree::insert {cell loads name} {
  set xs {}
  set ys {}
  set pins {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    lappend pins [sta_pin $iterm]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[mean $xs] / $dbu}]
  set y [expr {[mean $ys] / $dbu}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net
  # The command may append a number to the names that it is given, so the new cell is found as the
  # driver of the loads.
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "top tree: no driver after inserting $name"
}

# The longest delay cell that does not overshoot the need, or the shortest where the need is at
# least half its delay, or nothing: what is left is under half the shortest cell's delay.
proc top_tree::delay_cell {need} {
  foreach {cell delay} $::env(CTS_DELAY_CELLS) {
    if {$delay <= $need} {
      return $cell
    }
  }
  if {$need >= $delay / 2.0} {
    return $cell
  }
  return ""
}

# A clock buffer of the tree's kind at x y (database units), from one net to another by name, each
# net made where it does not exist yet.
proc top_tree::buffer {name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFERS)] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach term {A Y} net_name [list $input $output] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
    }
    [$inst findITerm $term] connect $net
  }
  return $inst
}

proc clock_tree_synthesis {args} {
  set block [ord::get_db_block]
  set clock $top_tree::clock
  set port_net [[$block findBTerm $clock] getNet]

  # 1. the trunk
  # An H-tree of buffers along the north band, at the channels' ends, whose every path to a tile pin
  # has the same buffers and wire lengths. With the tile pitch p and the middle channel at x, the
  # root there feeds a buffer p to each side, which feeds one at 2p, which feeds two at p and 3p,
  # each of which drives the buffers of the two tile pins p/2 to either side. A register feed at 3p, from the
  # buffer at 2p, serves the column at 3p, and a zone feed at the zone's north end, from that, the
  # column at 4p (the zone).
  set tile_pins [top_tree::tile_pins]
  foreach iterm $tile_pins {
    $iterm disconnect
  }
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set xs {}
  foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] - x
    lappend xs $x
  }
  set xs [lsort -integer $xs]
  set pitch [expr {([lindex $xs end] - [lindex $xs 0]) / 7.0}]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set box [[[lindex $tile_pins 0] getInst] getBBox]
  set low [$box yMin]
  set high [$box yMax]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set north [expr {$high + 2 * $height}]
  set south [expr {$low - 3 * $height}]
  # the zones' middles, across
  set lefts {}
  set rights {}
  foreach iterm $tile_pins {
    lappend lefts [[[$iterm getInst] getBBox] xMin]
    lappend rights [[[$iterm getInst] getBBox] xMax]
  }
  set die [$block getDieArea]
  dict set zones -1 [expr {([$die xMin] + [tcl::mathfunc::min {*}$lefts]) / 2.0}]
  dict set zones 1 [expr {([tcl::mathfunc::max {*}$rights] + [$die xMax]) / 2.0}]
  top_tree::buffer tile_clock_root $middle $north [$port_net getName] tile_clock_0
  dict set feeds 0 tile_clock_0
  foreach side {-1 1} name {west east} {
    top_tree::buffer tile_clock_${name}_1 [expr {$middle + $side * $pitch}] $north tile_clock_0 tile_clock_${name}_1
    top_tree::buffer tile_clock_${name}_2 [expr {$middle + $side * 2 * $pitch}] $north tile_clock_${name}_1 tile_clock_${name}_2
    foreach offset {1 3} {
      top_tree::buffer tile_clock_${name}_3_$offset [expr {$middle + $side * $offset * $pitch}] $north tile_clock_${name}_2 tile_clock_${name}_3_$offset
    }
    top_tree::buffer register_feed_$name [expr {$middle + $side * 3 * $pitch}] $north tile_clock_${name}_2 register_feed_$name
    top_tree::buffer register_zone_$name [dict get $zones $side] $north register_feed_$name register_zone_$name
    dict set feeds $side tile_clock_${name}_1
    dict set feeds [expr {2 * $side}] tile_clock_${name}_2
    dict set feeds [expr {3 * $side}] register_feed_$name
    dict set feeds [expr {4 * $side}] register_zone_$name
  }
  # Each tile pin has a buffer of its own above it. The global router gives the clock layers only to
  # nets that drive no sink, and a leaf driving two tile pins 40 um away went on M2, 10 ps later
  # than its twin on M6 (run E1). Each tile's branch then also takes a delay chain of its own.
  set index 0
  foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] - x
    set offset [expr {abs($x - $middle) < 2 * $pitch ? 1 : 3}]
    set name [expr {$x < $middle ? "west" : "east"}]
    set pin_net tile_clock_pin_$index
    top_tree::buffer $pin_net $x $north tile_clock_${name}_3_$offset $pin_net
    $iterm connect [$block findNet $pin_net]
    incr index
  }

  # 2. the top's registers and clock gates
  # Each hangs from a tap at the end of its column, the channel or zone nearest it, in the band on
  # its side of the die's middle (one tap for each zone, at its middle). The tree builder builds each
  # tap's tree within its band or zone, and the trees behind the clock gates, so no branch crosses a
  # tile. The south taps of the outer channels hang from a buffer of their own at the channel's
  # north end, so that the register feed there drives no long wire but the zone feed's.
  # Only a zone's own sinks hang from its tap. The band sinks over the outer half of an end tile once
  # shared it, and the tree builder put a zone clock gate on a leaf among the north band's gates
  # 60 um away, 85 ps late at FF (trial X2); they now have band taps at the zone's ends.
  set row_west [tcl::mathfunc::min {*}$lefts]
  set row_east [tcl::mathfunc::max {*}$rights]
  set taps {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    set column [expr {max(-4, min(4, round(($x - $middle) / $pitch)))}]
    set half [expr {$x < $row_west || $x > $row_east ? "zone" : ($y > ($low + $high) / 2 ? "north" : "south")}]
    set tap register_tap_[expr {$column < 0 ? "w[expr {-$column}]" : "e$column"}]_$half
    if {$tap ni $taps} {
      set feed [dict get $feeds $column]
      if {$half eq "zone"} {
        top_tree::buffer $tap [dict get $zones [expr {$column < 0 ? -1 : 1}]] [expr {($low + $high) / 2}] $feed $tap
      } elseif {$half eq "south" && abs($column) >= 3} {
        top_tree::buffer ${tap}_drop [expr {$middle + $column * $pitch}] $north $feed ${tap}_drop
        top_tree::buffer $tap [expr {$middle + $column * $pitch}] $south ${tap}_drop $tap
      } else {
        top_tree::buffer $tap [expr {$middle + $column * $pitch}] [expr {$half eq "south" ? $south : $north}] $feed $tap
      }
      lappend taps $tap
    }
    $iterm connect [$block findNet $tap]
  }
  set nets [lmap tap $taps {$block findNet $tap}]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  foreach name {fab_clk} {
    lappend nets [$block findNet $name]
  }
  set nets [lsort -unique [lmap net $nets {$net getName}]]
  puts "top tree: [llength $sinks] registers and clock gates on [llength $taps] taps, [llength $nets] nets for the tree builder"
  stock_clock_tree_synthesis {*}$args -clk_nets [join $nets " "]

  # 3. delay on the early branches
  set_propagated_clock [all_clocks]
  foreach {cell delay} $::env(CTS_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
  top_tree::update

  # the tile pins
  set pins {}
  foreach iterm $tile_pins {
    set time [top_tree::arrival [top_tree::sta_pin $iterm]]
    if {$time eq ""} {
      error "top tree: $clock does not reach [[$iterm getInst] getName]"
    }
    lappend pins $time
  }
  puts [format "top tree: tile pins from %.1f to %.1f ps" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]

  # the top's registers of core_clk, by branch point
  set branches [dict create]
  set terms [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[[$inst cell] name] eq $::env(FLOORPLAN_TILE)} {
      continue
    }
    set point [top_tree::branch_point [sta::sta_to_db_pin $pin]]
    set key [[$point getInst] getName]/[[$point getMTerm] getName]
    dict lappend branches $key $pin
    dict set terms $key $point
  }
  proc ::top_tree::branch_time {registers} {
    set times {}
    foreach pin $registers {
      set time [arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    return [expr {[llength $times] ? [mean $times] : ""}]
  }
  set latest 0
  dict for {point registers} $branches {
    set time [top_tree::branch_time $registers]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  set target [expr {max($latest, [tcl::mathfunc::max {*}$pins] + $::env(CTS_TILE_BOUNDARY))}]
  puts [format "top tree: %d branches, latest %.1f ps; target %.1f ps at the registers, %.1f ps at the tile pins" \
    [dict size $branches] $latest $target [expr {$target - $::env(CTS_TILE_BOUNDARY)}]]

  # the tiles' branch points are their pin buffers' inputs
  set leaves [dict create]
  foreach iterm $tile_pins {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict lappend leaves "[[$other getInst] getName]/A" $iterm
      }
    }
  }
  dict for {point pins_of} $leaves {
    dict set branches $point {}
    dict set terms $point [[$block findInst [string range $point 0 end-2]] findITerm A]
  }
  set heads [dict create]
  set count 0
  for {set round 1} {$round <= $::env(CTS_DELAY_ROUNDS)} {incr round} {
    set inserted 0
    dict for {point registers} $branches {
      if {[dict exists $leaves $point]} {
        set times {}
        foreach iterm [dict get $leaves $point] {
          lappend times [top_tree::arrival [top_tree::sta_pin $iterm]]
        }
        set time [expr {[top_tree::mean $times] + $::env(CTS_TILE_BOUNDARY)}]
      } else {
        set time [top_tree::branch_time $registers]
      }
      if {$time eq ""} {
        continue
      }
      set need [expr {$target + [top_tree::offset $point $registers] - $time}]
      set cell [top_tree::delay_cell $need]
      if {$cell eq ""} {
        continue
      }
      # Each chain grows at its source end, so that its first cell, a buffer, drives the loads.
      if {[dict exists $heads $point]} {
        set loads [list [dict get $heads $point]]
      } else {
        set loads [list [dict get $terms $point]]
      }
      set head [top_tree::insert $cell $loads top_tree_delay_[incr count]]
      dict set heads $point $head
      incr inserted
    }
    puts "top tree: round $round, $inserted delay cells"
    if {!$inserted} {
      break
    }
    top_tree::update
  }

  # what is left
  set spread {}
  dict for {point registers} $branches {
    if {[dict exists $leaves $point]} {
      continue
    }
    set time [top_tree::branch_time $registers]
    if {$time ne ""} {
      lappend spread $time
    }
  }
  set pins {}
  foreach iterm $tile_pins {
    lappend pins [top_tree::arrival [top_tree::sta_pin $iterm]]
  }
  puts [format "top tree: %d delay cells; branches from %.1f to %.1f ps, tile pins from %.1f to %.1f ps" \
    $count [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
  foreach {cell delay} $::env(CTS_DELAY_CELLS) {
    set_dont_use [get_lib_cells */$cell]
  }
  set sinks $tile_pins
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend sinks [sta::sta_to_db_pin $pin]
  }
  puts "top tree: [top_tree::lock $sinks] cells of the tree locked in place"

  # The tree's own nets are named after their drivers above, which the timer cannot annotate from a
  # SPEF (flow/pip_array_nets.tcl).
  set renamed [rename_instance_named_nets]
  puts "top tree: $renamed nets renamed after their drivers"
}

source flow/cts.tcl
