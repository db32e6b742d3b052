# Scan chains again once the tree is built: each chain keeps its flops and its ports, and takes its
# flops leaf by leaf of the tree, each next flop the nearest one left on the same leaf, or the nearest
# of all where its leaf has none left. A scan path is a bare wire, and where it crosses from one leaf
# to another the skew between them decides its hold: in run R1, 1,923 of the scan paths' hold cells
# lay on the 2,760 links that changed leaf, 72 on the 2,515 that stayed on one.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_buffers {}

# The next scan input or scan output on a net, through buffers and delay cells, as {kind pin}.
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend ::scan_buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan: [$net getName] leads to no scan input"
}

proc scan_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_length {order} {
  set length 0
  set leaves 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [scan_place $from] x0 y0
    lassign [scan_place $to] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {[scan_leaf $from] ne [scan_leaf $to]} {
      incr leaves
    }
  }
  list [expr {double($length) / $::dbu}] $leaves
}

proc scan_leaf {inst} {
  [[[$inst findITerm CLK] getNet] getFirstOutput] getInst
}

for {set chain 0} {$chain < $::env(PLACE_SCAN_CHAINS)} {incr chain} {
  # chain as stitched
  set port [$block findBTerm "scan_in\[$chain\]"]
  lassign [scan_next [$port getNet]] kind pin
  set head [$pin getNet]
  set flops {}
  while {$kind eq "flop"} {
    set inst [$pin getInst]
    lappend flops $inst
    lassign [scan_next [[$inst findITerm QN] getNet]] kind pin
  }
  if {[$pin getName] ne "scan_out\[$chain\]"} {
    error "scan: chain $chain ends at [$pin getName]"
  }
  set driver [[$pin getNet] getFirstOutput]
  set tail $pin
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set tail [[$driver getInst] findITerm A]
  }

  # order by leaf
  set driver [$head getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [scan_place [$driver getInst]] x y
  } else {
    set box [$port getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set left [dict create]
  foreach inst $flops {
    dict set left $inst [list {*}[scan_place $inst] [scan_leaf $inst]]
  }
  set leaf ""
  set order {}
  while {[dict size $left]} {
    set best ""
    set best_same 0
    set best_distance 0
    dict for {inst entry} $left {
      lassign $entry fx fy fleaf
      set same [expr {$fleaf eq $leaf}]
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $same > $best_same || ($same == $best_same && $distance < $best_distance)} {
        set best $inst
        set best_same $same
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y leaf
    dict unset left $best
  }

  # A chain must not end on a synchronizer's first stage: such a flop moves one place up the chain.
  if {[info exists ::env(PLACE_SCAN_NOT_LAST)] && [llength $order] > 1} {
    foreach pattern $::env(PLACE_SCAN_NOT_LAST) {
      if {[string match $pattern [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
      }
    }
  }

  # links
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net

  lassign [scan_length $flops] length_before leaves_before
  lassign [scan_length $order] length_after leaves_after
  puts [format "scan: chain %d, %d flops, %d to %d changes of leaf, links %.1f to %.1f um" \
    $chain [llength $order] $leaves_before $leaves_after $length_before $length_after]
}

# buffers left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach name [lsort -unique $scan_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      puts "scan: $name removed, it drove no load"
    }
  }
}
