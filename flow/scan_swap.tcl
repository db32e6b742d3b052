# Each DFFHQNx1 is rebuilt as the SDFHx1 of its flavour, under its own name and on its own nets,
# with its scan enable on scan_en. Its scan input stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx1_$suffix] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped to SDFHx1"
