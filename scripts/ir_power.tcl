foreach lib $::env(IR_LIBERTY) {
  read_liberty $lib
}
if {![file exists $::env(IR_ODB)]} {
  puts "power: FAIL, $::env(IR_ODB) does not exist"
  exit 1
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

# parasitics of the routed tile, else the placement's estimate
if {[file exists $::env(IR_SPEF)]} {
  read_spef $::env(IR_SPEF)
  puts "power: parasitics from $::env(IR_SPEF)"
} else {
  source $::env(IR_RC)
  estimate_parasitics -placement
  puts "power: no $::env(IR_SPEF), parasitics estimated from the placement"
}

# activity of the bench's workload run
# The power is the timer's at the typical corner, with the activity of the tile bench's workload run
# on the rtl. It is not the sign-off power item, whose gate-level activity this check cannot read.
# Each line gives a signal bit, its toggles per clock period and its share of time at 1. The tile's
# inputs and its registers take these, and the timer carries them on through the logic between.
set measured [dict create]
set table [open $::env(IR_ACTIVITY)]
while {[gets $table line] >= 0} {
  lassign $line name density duty
  dict set measured $name [list $density $duty]
}
close $table

set inputs 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![dict exists $measured $name]} {
    puts "power: FAIL, the workload gives no activity for input $name"
    exit 1
  }
  lassign [dict get $measured $name] density duty
  set_power_activity -input_ports $port -activity $density -duty $duty
  incr inputs
}

# Synthesis names a register after its rtl signal and bit, with a suffix for its kind.
set registers 0
set annotated 0
foreach cell [all_registers -cells] {
  incr registers
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [[sta::sta_to_db_inst $cell] getName]] {} name
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![dict exists $measured $name] || [llength $output] != 1} {
    continue
  }
  lassign [dict get $measured $name] density duty
  if {[get_property $output lib_pin_name] eq "QN"} {
    set duty [expr {1 - $duty}]
  }
  set_power_activity -pins $output -activity $density -duty $duty
  incr annotated
}
puts [format "power: activity set on %d input bits and %d of %d registers (%.1f%%)" \
  $inputs $annotated $registers [expr {100.0 * $annotated / max($registers, 1)}]]
if {$annotated < 0.95 * $registers} {
  puts "power: FAIL, the workload gives the activity of fewer than 95% of the registers"
  exit 1
}

report_power

set out [open $::env(IR_POWER) w]
puts $out "instance\tpower_w"
set total 0.0
foreach inst [get_cells *] {
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  puts $out "[[sta::sta_to_db_inst $inst] getName]\t$watts"
  set total [expr {$total + $watts}]
}
close $out
puts [format "power: %.3f mW over [llength [get_cells *]] instances" [expr {$total * 1e3}]]
