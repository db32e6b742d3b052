read_db $::env(SLVT_ODB)
set block [ord::get_db_block]
set limit $::env(SLVT_LIMIT)

if {[info exists ::env(SLVT_CASE)] && $::env(SLVT_CASE) ne ""} {
  source $::env(SLVT_CASE)
}

# cells by threshold flavour
# Blocks are counted in their own database. Taps, fill and decaps have no signal pin and are left out.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    continue
  }
  switch -glob -- [$master getName] {
    *_ASAP7_75t_L {dict incr counts LVT}
    *_ASAP7_75t_R {dict incr counts RVT}
    *_ASAP7_75t_SL {dict incr counts SLVT}
    default {lappend other [$master getName]}
  }
}
if {[llength $other]} {
  puts "slvt: FAIL, [llength $other] cells of no known flavour, the first [lindex $other 0]"
  exit 1
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "slvt: FAIL, no cells in $::env(SLVT_ODB)"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "slvt: %-4s %7d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $limit} {
  puts [format "slvt: FAIL, SLVT share %.1f%% of %d cells is over %s%%" $share $cells $limit]
  exit 1
}
puts [format "slvt: pass, SLVT share %.1f%% of %d cells, limit %s%%" $share $cells $limit]
