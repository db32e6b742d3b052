export DESIGN_NAME = pip_array
export DESIGN_JSON = designs/pip_array.json

# libraries and routing layers
export FLOW_VT = LVT RVT SLVT
include flow/asap7.mk
export FLOW_SIGNAL_LAYERS = M2-M7
export FLOW_CLOCK_LAYERS = M4-M7
export FLOW_LAYER_ADJUSTMENT = 0.25

# tile views, from the placed tile
export FLOW_MACRO_LEFS = build/pip_tile/abstract/pip_tile.lef
export FLOW_MACRO_LIBS_SS = build/pip_tile/abstract/pip_tile_ss.lib
export FLOW_MACRO_LIBS_FF = build/pip_tile/abstract/pip_tile_ff.lib

# synthesis
export SYNTH_BLACKBOXES = pip_tile
export SYNTH_ABC_DELAY = 500
export SYNTH_SLVT_MAX_PCT = 32

# floorplan
# The top's own cells take about 3,000 um2 once scanned and with port buffers. The egress, about
# 1,000 um2 of it, would fill a 10 um east zone to about 80%, so what passes the placement density
# goes to the bands over and under the last tile, which are 6.75 um tall for it. The west zone is as
# wide as the east zone, so that the clock pin over the middle channel lies at the centre of the
# north edge. Channels carry the tile-to-tile wires and the chains; bands carry the retiming
# registers of the tile beside them and the configuration pipeline.
export FLOORPLAN_OUTLINE = flow/pip_array_floorplan.tcl
export FLOORPLAN_TILE = pip_tile
export FLOORPLAN_ZONE = 9.99
export FLOORPLAN_CHANNEL = 4.32
export FLOORPLAN_BAND = 6.75
export FLOORPLAN_MARGIN = 0.27
export FLOORPLAN_HALO = 0.54 0.27
export FLOORPLAN_TAP_DISTANCE = 25
export FLOORPLAN_PINS = flow/pip_array_pins.tcl

# power grid
# M8 and M9 alternate VDD and VSS at half the 50 um bump pitch, so that each rail's bumps land on
# its own straps. M7 straps come in pairs at an eighth of the tile pitch, one pair in the middle of
# each channel.
export GRID_STRATEGY = flow/pip_array_grid.tcl
export GRID_BUMP_PITCH = 50
export GRID_TILE_STRAPS = 8

# placement
# The timing-driven placer raises the density by a few points, and port buffers add to the east
# zone, so 0.5 keeps every region under 60%. The routability estimate at placement stops after five
# rounds: the east end is crowded, and a full global route there takes twenty minutes.
export PLACE_DENSITY = 0.5
export PLACE_ROUTE_ITERATIONS = 5
export PLACE_SCAN_CHAINS = 16
export PLACE_SCAN_COLUMN = 2.7
export PLACE_SCAN_STITCH = flow/pip_array_scan_stitch.tcl
# A chain ends on no synchronizer's first stage, and on no held register, whose crossing bound would
# also cover the path to the scan output.
export PLACE_SCAN_NOT_LAST = *first_stage* held_*
export PLACE_REPORT = flow/pip_array_regions.tcl

# early sign-off, before the top is placed
EARLY_ODB = $(FLOW_BUILD)/synth/synth.v

# pictures
export PICTURE_WIDTH = 900
