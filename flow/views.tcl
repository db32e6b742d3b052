set out $::env(FLOW_BUILD)/views

read_db $::env(FLOW_BUILD)/final/final.odb

# Split ports come from the netlist as escaped names (a\[3\]). The views give them as bus bits
# (a[3]), so that the level above links them to its bus connections.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\\\[(\d+)\\\]$} [$bterm getName] -> base bit]} {
    $bterm rename "$base\[$bit\]"
  }
}
write_db $out/views.odb

# The routed tile leaves the level above only M7 and up over its area.
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
write_verilog -remove_cells $::env(FINAL_PHYSICAL_CELLS) $out/$::env(DESIGN_NAME).v
