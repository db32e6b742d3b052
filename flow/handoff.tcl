# Hand-off files of a level with blocks, for the chip: its constraints in each mode with the port
# budgets as numbers, at the corner that this session loads (FLOW_CORNERS), from the routed
# database and its parasitics. The GDS, netlist and SPEF are the final stage's.
source flow/platform.tcl

set out $::env(FLOW_BUILD)/handoff
set corner $::env(FLOW_CORNERS)

read_db $::env(FLOW_BUILD)/final/final.odb
read_spef $::env(FLOW_BUILD)/final/final.spef
set ::clock_tree_built 1

foreach mode {func shift} {
  read_constraints constraints/$::env(DESIGN_NAME)_$mode.sdc
  write_sdc -no_timestamp $out/$::env(DESIGN_NAME)_${mode}_$corner.sdc
}
