# The top's ECO stage, on the routed database: names and flavours only, so that no wire changes.
#
# 1. Nets named like an instance lose their loads' parasitics in the timer (flow/pip_array_nets.tcl):
#    run A7 left 26 such clock nets in part, which stopped the flat checks and failed the sign-off
#    parasitics check. Each takes _net after its name.
# 2. The drivers of pins over the slew limit turn SLVT where a twin of the same width exists; the
#    flavours share their layout but for the implant, so no net is routed again.

source flow/platform.tcl
source flow/clock_report.tcl
source flow/pip_array_nets.tcl

set out $::env(FLOW_BUILD)/eco

read_db $::env(FLOW_BUILD)/route/route.odb
set block [ord::get_db_block]
set renamed [rename_instance_named_nets]
puts "eco: $renamed nets renamed after their drivers"

# parasitics of the routed wires, extracted in a session of their own, since extraction drops the
# router's patches from the database that it runs on
write_db $out/renamed.odb
exec env EXTRACT_ODB=$out/renamed.odb EXTRACT_SPEF=$out/route.spef \
  openroad -no_init -no_splash -exit flow/extract.tcl >$out/extract.log 2>@1

setup_design
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
read_spef $out/route.spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "eco: drivers left in part without parasitics:\n$annotation"
}
report_tree eco "before repair"

proc to_slvt {inst} {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

set swapped 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set cells {}
  report_check_types -max_slew -violators > $out/slew.rpt
  set file [open $out/slew.rpt]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
        lappend cells {*}[get_cells -of_objects $driver]
      }
    }
  }
  set count 0
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && [to_slvt $inst]} {
      incr count
    }
  }
  puts "eco: round $round, $count drivers turned SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped drivers turned SLVT"
report_tree eco "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

file delete $out/renamed.odb
write_db $out/eco.odb
