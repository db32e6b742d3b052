# Scan chains through the row of tiles. Core chain c runs from scan_in[c] through its share of the
# west zone's flops, each tile's chain c in order, after each tile its share of the flops over, under
# and east of that tile up to the next one, and after the last tile the east zone, to scan_out[c].
# The flops of each other clock form one chain of their own, numbered after the core chains. Shares
# are cut by height into equal counts, and each runs west to east in columns that go up and down in
# turn.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column [expr {round($::env(PLACE_SCAN_COLUMN) * $dbu)}]
set chains $::env(PLACE_SCAN_CHAINS)

# tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "[$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Serpentine order of flops given as {inst x y}.
proc serpentine {flops} {
  global column
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    lappend keyed [list $slot [expr {$slot % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The clock gate behind a clock pin, through buffers and inverters, or "" for none.
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Serpentine order of each clock gate's flops in turn, ungated flops first.
# Neighbouring flops behind different clock gates hang from different trees, and a scan path between
# them, a bare wire, missed hold by up to 26.5 ps at FF between the egress stages and by up to
# 73.8 ps from the band registers into the egress (run V1). Grouped, a chain crosses from one tree
# to another only once for each gate in its share.
proc grouped {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate [[lindex $flop 0] findITerm CLK]] $flop
  }
  set order {}
  foreach gate [lsort [dict keys $groups]] {
    lappend order {*}[serpentine [dict get $groups $gate]]
  }
  return $order
}

# Share c of n of flops given as {inst x y}, cut by height.
proc share {flops chain chains} {
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  return [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
}

# Links flops in order from a net, and returns the net of the last one's output.
proc link {net order} {
  global block
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan"]
      $output connect $net
    }
  }
  return $net
}

# A stretch of a chain must not end on a synchronizer's first stage: the last flop that is none moves
# to the end.
proc not_last {order} {
  if {![info exists ::env(PLACE_SCAN_NOT_LAST)]} {
    return $order
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set first_stage 0
    foreach pattern $::env(PLACE_SCAN_NOT_LAST) {
      if {[string match $pattern [$inst getName]]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  return $order
}

# The chain's scan input net, made if the port has none.
proc input_net {chain} {
  global block
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  return $net
}

# Moves the chain's scan output port onto a net, dropping the tie cell that held it.
proc output_to {chain net} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set held [$port getNet]
  $port disconnect
  if {$held ne "NULL" && $held ne $net && [llength [$held getBTerms]] == 0} {
    set loaded 0
    foreach iterm [$held getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      foreach iterm [$held getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $held
    } else {
      # The net that still links tile 7 to the east zone would keep the port's name, and a netlist
      # written later would drive that name twice.
      $held rename "scan_east_link\[$chain\]"
    }
  }
  $port connect $net
}

# scan flops, found by their scan input, by clock and by the stretch of the row that they lie in
# Stretch 0 is west of the first tile, stretch k + 1 from the west edge of tile k to that of the next.
set tile_clock [clock_port [[lindex $tiles 0] findITerm core_clk]]
set edges [lmap tile $tiles {[$tile getBBox] xMin}]
set stretches {}
set others {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop [list $inst $x [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ne $tile_clock} {
    dict lappend others $clock $flop
    continue
  }
  set stretch 0
  foreach edge $edges {
    if {$x >= $edge} {
      incr stretch
    }
  }
  dict lappend stretches $stretch $flop
}

# core chains
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [input_net $chain]
  set counts {}
  set stretch 0
  foreach tile [concat $tiles {{}}] {
    set flops {}
    if {[dict exists $stretches $stretch]} {
      set flops [dict get $stretches $stretch]
    }
    # Every stretch ends where the chain leaves the top, into a tile or out of the port, so none may
    # end on a synchronizer's first stage (run A7 had the request's before tile 1).
    set order [not_last [grouped [share $flops $chain $chains]]]
    incr stretch
    lappend counts [llength $order]

    # Cut the link that the rtl made straight to the tile, or to the port after the last tile.
    if {$tile ne ""} {
      set input [$tile findITerm "scan_in\[$chain\]"]
      $input disconnect
      set net [link $net $order]
      $input connect $net
      set net [[$tile findITerm "scan_out\[$chain\]"] getNet]
    } else {
      set net [link $net $order]
      output_to $chain $net
    }
  }
  puts "scan: chain $chain has [tcl::mathop::+ {*}$counts] flops of the top, [join $counts { + }] from west to east"
}

# a chain for each other clock
set chain $chains
foreach clock [lsort [dict keys $others]] {
  set order [not_last [serpentine [share [dict get $others $clock] 0 1]]]
  output_to $chain [link [input_net $chain] $order]
  puts "scan: chain $chain has [llength $order] flops on $clock, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr chain
}
