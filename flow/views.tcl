set out $::env(FLOW_BUILD)/views

read_db $::env(FLOW_BUILD)/final/final.odb

write_db $out/views.odb

# The routed tile leaves the level above only M7 and up over its area.
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
write_verilog -remove_cells $::env(FINAL_PHYSICAL_CELLS) $out/$::env(DESIGN_NAME).v
