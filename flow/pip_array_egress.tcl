# Egress layout, shared by the pin placement and the placement of the egress registers.
# Each bit of the last tile's context output keeps its delay and merge registers in one row. The
# east zone takes one bit a row, at the height of its tile pin as far as the rows allow, and the
# bits at the bottom and top of the tile go to the bands under and over it (FLOORPLAN_EGRESS_BAND_BITS,
# south and north), a few to a row, with slots FLOORPLAN_EGRESS_BAND_PITCH apart. The output port of a bit lies on the east edge level with its row.

# Bits as {field bit registers}: the delay registers from the tile side, then the merge register.
proc egress_bits {} {
  set bits [list [list valid -1 [list "u_egress.delay_valid\[0\]" "u_egress.delay_valid\[1\]" \
    "u_egress.delay_valid\[2\]" ctx_out_valid]]]
  foreach {field width merge} {ptr 8 ctx_out_ptr data 512 ctx_out_data tag 10 {}} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set registers {}
      foreach stage {0 1 2} {
        lappend registers "u_egress.delay_$field\[[expr {$stage * $width + $bit}]\]"
      }
      if {$merge ne ""} {
        lappend registers "$merge\[$bit\]"
      }
      lappend bits [list $field $bit $registers]
    }
  }
  return $bits
}

# Slots as {field bit registers row_index x_west}, one a bit, with the rows as {y_min orient x_min}.
proc egress_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # last tile and keep-outs
  set last ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FLOORPLAN_TILE)} {
      if {$last eq "" || [[$inst getBBox] xMin] > [[$last getBBox] xMin]} {
        set last $inst
      }
    }
  }
  set tile [$last getBBox]
  lassign $::env(FLOORPLAN_HALO) halo_x halo_y
  set zone_west [expr {[$tile xMax] + round($halo_x * $dbu)}]
  set core [$block getCoreArea]

  # rows of the zone and of the bands, bottom up
  # Taps cut the rows round the tiles, so only the piece of each row that reaches the zone counts.
  # A piece starts on the first site at or east of the tile's halo.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $zone_west + [[$row getSite] getWidth] && [$box xMax] >= [$core xMax]} {
      lappend rows [list [$box yMin] [$row getOrient] [$box xMin] [$box yMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set north {}
  set south {}
  set index 0
  foreach row $rows {
    lassign $row y_min - - y_max
    if {$y_min >= [$tile yMax] + round($halo_y * $dbu)} {
      lappend north $index
    } elseif {$y_max <= [$tile yMin] - round($halo_y * $dbu)} {
      lappend south $index
    }
    incr index
  }

  # bits by the height of their tile pin
  set ordered {}
  foreach entry [egress_bits] {
    lassign $entry field bit
    set pin [expr {$bit < 0 ? "ctx_out_$field" : "ctx_out_$field\[$bit\]"}]
    set iterm [$last findITerm $pin]
    if {$iterm eq "NULL"} {
      error "egress: [$last getName] has no pin $pin"
    }
    set box [$iterm getBBox]
    lappend ordered [list {*}$entry [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set ordered [lsort -integer -index 3 $ordered]
  lassign $::env(FLOORPLAN_EGRESS_BAND_BITS) south_bits north_bits
  set lower [lrange $ordered 0 $south_bits-1]
  set middle [lrange $ordered $south_bits end-$north_bits]
  set upper [lrange $ordered end-[expr {$north_bits - 1}] end]

  # zone: each bit in the row nearest its pin, in order, with room left for the bits still to come
  set slots {}
  set total [llength $rows]
  set previous -1
  set index 0
  foreach entry $middle {
    set pin_y [lindex $entry 3]
    set best 0
    for {set row 0} {$row < $total} {incr row} {
      set centre [expr {([lindex $rows $row 0] + [lindex $rows $row 3]) / 2}]
      if {abs($centre - $pin_y) < abs(([lindex $rows $best 0] + [lindex $rows $best 3]) / 2 - $pin_y)} {
        set best $row
      }
    }
    set best [expr {max($best, $previous + 1)}]
    set best [expr {min($best, $total - [llength $middle] + $index)}]
    lappend slots [list {*}[lrange $entry 0 2] $best $zone_west]
    set previous $best
    incr index
  }

  # bands: a slot a bit, in columns FLOORPLAN_EGRESS_BAND_PITCH apart from the zone westwards, each
  # column filled bottom up on every FLOORPLAN_EGRESS_BAND_ROW_STEP-th row of the band, the rows of
  # neighbouring columns offset by one
  set slot_pitch [expr {round($::env(FLOORPLAN_EGRESS_BAND_PITCH) * $dbu)}]
  set step [expr {[info exists ::env(FLOORPLAN_EGRESS_BAND_ROW_STEP)] ? $::env(FLOORPLAN_EGRESS_BAND_ROW_STEP) : 1}]
  foreach entries [list $lower $upper] band_rows [list $south $north] {
    set places {}
    for {set column 0} {[llength $places] < [llength $entries]} {incr column} {
      for {set index 0} {$index < [llength $band_rows]} {incr index} {
        if {$index % $step == $column % $step} {
          lappend places [list [lindex $band_rows $index] $column]
        }
      }
    }
    foreach entry $entries place [lrange $places 0 [llength $entries]-1] {
      lassign $place row column
      lappend slots [list {*}[lrange $entry 0 2] $row [expr {[$tile xMax] - ($column + 1) * $slot_pitch}]]
    }
  }
  return [list $rows $slots]
}

# Height of each output port, by port name.
proc egress_port_heights {} {
  lassign [egress_plan] rows slots
  set heights {}
  set taken {}
  foreach slot $slots {
    lassign $slot field bit registers row
    if {[llength $registers] < 4} {
      continue
    }
    lassign [lindex $rows $row] y_min - - y_max
    set port [expr {$bit < 0 ? "ctx_out_$field" : "ctx_out_$field\[$bit\]"}]
    # A band bit shares its row's height on the east edge with a zone bit, so it moves two tracks up.
    set y [expr {($y_min + $y_max) / 2.0}]
    if {[dict exists $taken $row]} {
      set y [expr {$y + 96}]
    }
    dict set taken $row 1
    dict set heights $port $y
  }
  return $heights
}
