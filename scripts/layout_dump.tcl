read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {group box dbu} {
  return [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $out [box_line die [$block getDieArea] $dbu]

# registers by the name of the stage or unit they belong to, other cells as logic
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set group macro
  } elseif {$type eq "CORE_WELLTAP"} {
    continue
  } elseif {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
    regsub {[\\.\[$].*} [$inst getName] {} group
  } else {
    set group logic
  }
  puts $out [box_line $group [$inst getBBox] $dbu]
}
close $out
