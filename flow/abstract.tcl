set out $::env(FLOW_BUILD)/abstract

read_db $::env(FLOW_BUILD)/place/place.odb

# Split ports come from the netlist as escaped names (a\[3\]). The views give them as bus bits
# (a[3]), so that the level above links them to its bus connections.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\\\[(\d+)\\\]$} [$bterm getName] -> base bit]} {
    $bterm rename "$base\[$bit\]"
  }
}
write_db $out/abstract.odb

# The block's own routing is still to come, so every layer that it uses is obstructed whole.
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
