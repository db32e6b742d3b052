yosys -import

set out $::env(FLOW_BUILD)/synth
set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(FLOW_LIB_SS) {
  lappend liberty -liberty $lib
}

# kit cells as black boxes, so that the clock gates in the rtl resolve
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(FLOW_LIB_SS)

# elaborate; hardened blocks stay black boxes
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
  }
}
read_slang -D SYNTHESIS --ignore-assertions --top $::env(DESIGN_NAME) {*}$blackboxes {*}$::env(FLOW_RTL)
hierarchy -check -top $::env(DESIGN_NAME)

# Black-box instances keep their ports only: netlist readers take no parameters on a cell.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
      setparam -unset $name t:$module
    }
  }
}

# generic synthesis, flat
synth -top $::env(DESIGN_NAME) -flatten -noabc
chformal -remove
delete t:\$print
opt -purge

# registers take the name of the wire they drive
yosys rename -wire

# flip-flops; DFFHQx4 is barred, so plain flops map to DFFHQNx1 and can become SDFHx1 later
dfflibmap -liberty $::env(FLOW_DFF_LIB) {*}$dont_use
opt
setundef -zero

# logic at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$::env(FLOW_PRIMARY_TAG)"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(SYNTH_ABC_DELAY) -constr $out/abc.constr {*}$liberty {*}$dont_use

# netlist clean-up
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$::env(FLOW_PRIMARY_TAG) H -locell TIELOx1_ASAP7_75t_$::env(FLOW_PRIMARY_TAG) L

# hilomap creates its cells in no fixed order, so they are named after the wires they drive
opt_clean
yosys rename -wire -suffix _tie t:TIEHI* t:TIELO*
insbuf -buf BUFx2_ASAP7_75t_$::env(FLOW_PRIMARY_TAG) A Y
check -assert -mapped

# cell count and threshold mix
proc count {selection} {
  return [lindex [tee -q -s result.string select -count $selection] 0]
}
tee -q -o $out/stat.rpt stat {*}$liberty
set blocks 0
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    incr blocks [count t:$module]
  }
}
set cells [expr {[count t:*] - $blocks}]
set slvt [count t:*_ASAP7_75t_SL]
set flops [count t:DFF*]
set gates [count t:ICG*]
set share [expr {100.0 * $slvt / $cells}]
puts [format "synth: %d cells, %d flip-flops, %d clock gates, SLVT %.1f%% of cells" $cells $flops $gates $share]
if {$blocks} {
  puts "synth: $blocks hardened blocks besides"
}
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
  error [format "SLVT share %.1f%% is over %s%%" $share $::env(SYNTH_SLVT_MAX_PCT)]
}

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
