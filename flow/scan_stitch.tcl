# Scan chains by location: the flops are cut into PLACE_SCAN_CHAINS bands of equal count from the
# bottom up, and chain c runs from scan_in[c] through band c, west to east in columns that go up and
# down in turn, to scan_out[c].
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column [expr {round($::env(PLACE_SCAN_COLUMN) * $dbu)}]

# scan flops, found by their scan input
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set chains $::env(PLACE_SCAN_CHAINS)

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

  # serpentine order
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    lappend keyed [list $slot [expr {$slot % 2 ? -$y : $y}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }

  # A chain must not end on a synchronizer's first stage: such a flop moves one place up the chain.
  if {[info exists ::env(PLACE_SCAN_NOT_LAST)] && [llength $order] > 1} {
    foreach pattern $::env(PLACE_SCAN_NOT_LAST) {
      if {[string match $pattern [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
      }
    }
  }

  # scan input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }

  # links
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan"]
      $output connect $net
    }
  }

  # scan output, taken from the tie cell that held it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set held [$port getNet]
  $port disconnect
  if {$held ne "NULL" && [llength [$held getBTerms]] == 0} {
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
    }
  }
  $port connect $net
  puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
