source flow/platform.tcl
source flow/clock_report.tcl

set out $::env(FLOW_BUILD)/eco

read_db $::env(FLOW_BUILD)/route/route.odb
setup_design
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# parasitics of the routed wires
# Extraction drops the router's patches from the database that it runs on, and this one is written
# again, so it runs in a session of its own.
exec env EXTRACT_ODB=$::env(FLOW_BUILD)/route/route.odb EXTRACT_SPEF=$out/route.spef \
  openroad -no_init -no_splash -exit flow/extract.tcl >$out/extract.log 2>@1
read_spef $out/route.spef
report_tree eco "before repair"

# The flavours of a cell share its layout but for the implant, so a cell turned SLVT keeps its
# wires, and no net is routed again. A rerouting ECO on this block marked over a million
# violations in the router's first pass.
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

set block [ord::get_db_block]
set swapped 0

# drivers of the pins over the slew limit, then the cells on paths that miss setup, in rounds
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
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                  -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      lappend cells {*}[get_cells -of_objects $pin]
    }
  }
  set count 0
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && [to_slvt $inst]} {
      incr count
    }
  }
  puts "eco: round $round, $count cells turned SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "eco: $swapped cells turned SLVT"
report_tree eco "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_db $out/eco.odb
