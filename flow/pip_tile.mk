export DESIGN_NAME = pip_tile
export DESIGN_JSON = designs/pip_tile.json

# libraries and routing layers
export FLOW_VT = LVT RVT SLVT
include flow/asap7.mk
export FLOW_SIGNAL_LAYERS = M2-M6
export FLOW_CLOCK_LAYERS = M4-M6
export FLOW_LAYER_ADJUSTMENT = 0.25

# synthesis
# ABC's target covers only the gates between flops. 500 ps leaves room in the 889 ps period for
# clock-to-output, setup, uncertainty, derates and wires; tighter targets gain nothing.
export SYNTH_ABC_DELAY = 500
export SYNTH_SLVT_MAX_PCT = 32

# floorplan
export FLOORPLAN_UTILIZATION = 0.54
# The routed tile of run T4 had 12.8% more cell and tap area than its scanned netlist, against the
# 7% that the plan allows for, and reached 56.8%. The outline takes the measured growth.
export FLOORPLAN_GROWTH = 1.13
export FLOORPLAN_ASPECT = 1.6
# The core stands 1.08 um inside the die, so that the M5 straps end short of the north and south pins.
export FLOORPLAN_MARGIN = 1.08
export FLOORPLAN_TAP_DISTANCE = 25
export FLOORPLAN_PINS = flow/pip_tile_pins.tcl

# power grid
export GRID_STRATEGY = flow/pip_tile_grid.tcl
export GRID_STRAP_PITCH = 5.4
export GRID_COLUMN = 0.3 0.7

# placement
export PLACE_DENSITY = 0.62
export PLACE_SCAN_CHAINS = 16
export PLACE_SCAN_COLUMN = 2.7
export PLACE_SCAN_STITCH = flow/scan_stitch.tcl

# clock tree
# The tree and its clock gates are SLVT, which takes about 40 ps off the insertion.
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL
export CTS_GATE = ICGx1_ASAP7_75t_SL
# Routed leaves read up to half again the slew of the placement's estimate, so clusters stay small
# enough for 40 ps here against the limit of 60 at the typical corner.
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 50

# timing repair after the tree
# Flat timing at the top reads hold inside the tile 4 to 6 ps worse than the tile alone, and the
# tile-to-tile paths rest on the tile's own hold. Detailed routing takes about 6 ps of the 15 left
# here.
export REPAIR_SETUP_MARGIN = 10
export REPAIR_HOLD_MARGIN = 15
export REPAIR_HOLD_CELLS = */HB*_ASAP7_75t_R

# global route
export GLOBAL_ROUTE_SLEW_MARGIN = 20
export GLOBAL_ROUTE_CAP_MARGIN = 20

# fill, parasitics and stream
# Fill comes in every flavour, so that each gap takes the implant of its neighbours.
export FINAL_FILL_CELLS = $(foreach vt,$(FLOW_VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
export FINAL_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_$(FLOW_PRIMARY_TAG) $(FINAL_FILL_CELLS)
export FINAL_RC_RULES = $(FLOW_PLATFORM_DIR)/rcx_patterns.rules
export STREAM_TECH = $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt
export STREAM_CELL_GDS = $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# pictures
export PICTURE_WIDTH = 420
