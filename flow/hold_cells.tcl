# Each hold cell takes the smallest of REPAIR_HOLD_SIZES that keeps its own paths and its driver's at
# the hold margin, or at their slack where that was less, and setup likewise at the setup margin.
# With removal, a cell goes where its paths keep the margin without its delay. That is read from the
# slack less the delay, not timed without the cell, so a hold repair must follow it.
# a hold cell's output and its driver's, whose slacks its size changes
proc hold_cell_pins {name} {
  concat [get_pins $name/Y] \
    [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"]
}

# the hold and setup slack that each pin must keep: its own, or the margin where that is less
proc hold_floors {pins hold_margin setup_margin} {
  set floors {}
  foreach pin $pins {
    lappend floors [expr {min([get_property $pin slack_min], $hold_margin)}] \
      [expr {min([get_property $pin slack_max], $setup_margin)}]
  }
  return $floors
}

proc hold_floors_kept {pins floors} {
  foreach pin $pins {hold setup} $floors {
    if {[get_property $pin slack_min] < $hold || [get_property $pin slack_max] < $setup} {
      return 0
    }
  }
  return 1
}

proc size_hold_cells {hold_margin setup_margin {removal 0}} {
  if {![info exists ::env(REPAIR_HOLD_SIZES)] || ![llength $::env(REPAIR_HOLD_SIZES)]} {
    return
  }
  set sizes {}
  foreach cell [get_lib_cells $::env(REPAIR_HOLD_SIZES)] {
    dict set sizes [get_name $cell] [get_property $cell area]
  }
  set sizes [lsort -stride 2 -index 1 -real $sizes]
  set count 0
  set resized 0
  set removed 0
  set saved 0.0
  foreach inst [get_cells -quiet -filter "ref_name =~ HB*" hold*] {
    incr count
    set name [get_full_name $inst]
    set master [get_lib_cells -of_objects $inst]
    set area [get_property $master area]
    set pins [hold_cell_pins $name]
    if {$removal} {
      set output [get_pins $name/Y]
      set input [get_pins $name/A]
      # A cell on paths that no clock constrains reads infinite times, whose difference is no
      # number: it stays.
      if {[catch {expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}} delay]
          || [catch {expr {[get_property $output slack_min] - $delay >= $hold_margin}} spare]} {
        set spare 0
      }
      if {$spare} {
        remove_buffers $inst
        incr removed
        set saved [expr {$saved + $area}]
        continue
      }
    }
    set floors [hold_floors $pins $hold_margin $setup_margin]
    foreach {size size_area} $sizes {
      if {$size_area >= $area} {
        break
      }
      replace_cell $inst $size
      if {[hold_floors_kept $pins $floors]} {
        incr resized
        set saved [expr {$saved + $area - $size_area}]
        break
      }
      replace_cell $inst $master
    }
  }
  puts [format "hold cells: %d of %d removed, %d made smaller, %.1f um2 less" $removed $count $resized $saved]
}

# The ECO's new or turned hold cells, on routed and extracted wires: each takes the smallest of `sizes` (masters,
# smallest first) that keeps its own paths and its driver's at the hold margin, or at their slack
# where that was less, and setup at the setup margin. The repair takes HB4 however little a path
# lacks, and in run R2b 80 of its HB4 cells found no site in the east zone's full rows. A cell keeps
# its layout's site only in its own footprint, so this runs before legalization.
proc size_new_hold_cells {cells sizes hold_margin setup_margin} {
  set masters [lmap name $sizes {[ord::get_db] findMaster $name}]
  set resized 0
  set saved 0.0
  foreach inst $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set pins [hold_cell_pins $name]
    set floors [hold_floors $pins $hold_margin $setup_margin]
    foreach size $masters {
      if {[$size getWidth] >= [$master getWidth]} {
        break
      }
      $inst swapMaster $size
      if {[hold_floors_kept $pins $floors]} {
        incr resized
        set saved [expr {$saved + ([$master getWidth] - [$size getWidth]) / 1000.0}]
        break
      }
      $inst swapMaster $master
    }
  }
  puts [format "hold cells: %d of %d new ones made smaller, %.1f um of row less" $resized [llength $cells] $saved]
}
