set out $::env(FLOW_BUILD)/abstract

read_db $::env(FLOW_BUILD)/cts/cts.odb

write_db $out/abstract.odb

# The block's own routing is still to come, so every layer that it uses is obstructed whole.
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
