export DESIGN_NAME = pip_tile
export DESIGN_JSON = designs/pip_tile.json

# threads
# The tile's flow runs beside the top's (make signoff) on 8 of the 15 cores, the top's on 7. THREADS
# is part of every stage fingerprint, so a new count reruns the tile from synthesis. Runs T5 and T6
# ran on 8.
THREADS = 8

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
# The top places the tiles' corners on the M4 and M5 tracks (0.048 um) with channels of 4.32 um, so
# the die's width is a multiple of that pitch and of the site (0.054 um).
export FLOORPLAN_WIDTH_STEP = 0.432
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
# The inputs' port buffers are delay cells. An input's minimum delay is 0 against the mean clock
# arrival, and in run R1 811 of the inputs in use lacked 28 ps of hold at FF at the median beside a
# BUFx2, which took an HB4 of their own.
export PLACE_INPUT_BUFFER = HB4xp67_ASAP7_75t_R

include flow/backend_settings.mk

# Registers more than this many um from their leaf buffer get a leaf of their own when the tree is
# built (flow/clock_split.tcl): run R2 left one 68 um from its leaf. The gated trees' leaves reached
# up to 53 um in R2 and passed.
export CTS_LEAF_REACH = 55

# scan order after the tree
export CTS_SCAN_ORDER = flow/scan_order.tcl

# hold cells
# The repair pads every path with HB4, the cell of most delay per area, 40 ps at FF, where run R1's
# scan paths lacked 1.3 ps at the median and its data paths 9 ps. After each repair on the global
# route each hold cell is made as small as its paths allow, and after the first one a cell that its
# paths no longer need goes. Sized after the tree as well, on the placement's estimates, they came
# to the same area, and the global route's repair added 259 cells rather than 199.
export REPAIR_HOLD_SIZES = $(foreach size,1 2 3 4,*/HB$(size)xp67_ASAP7_75t_R)

# repair on the global route
# The extracted slews of the tile's slowest nets read up to 1.5 times the global route's estimate
# (run T6), so the repair before routing aims 40% under the 320 ps limit: 192 ps there covers 288 ps
# extracted, under the ECO's 300 ps. Those nets then need no buffering on the routed tile, and its
# ECO turns cells SLVT in place without routing again (run T8).
export GLOBAL_ROUTE_SLEW_MARGIN = 40
# GLOBAL_ROUTE_LAYER_ADJUSTMENTS (pairs of a layer and its adjustment) may replace the common
# adjustment at this stage. Run T9 set M2 0.4, M3 0.35, M4 0.2, M5 0.2 and M6 0.1, which took the
# global route's demand on M2 and M3 down by 18% and 11%, but the router's first pass still left 18,672
# violations (T8: 20,915) and took 10 minutes (T8: 9), for 71 um2 more repair buffers: not kept.

# ECO on the routed tile
# The cells that drive pins over the slew limit, or lie on paths within 3 ps of missing setup, are
# turned SLVT. Nets with pins still over 300 ps on the extracted wires, 20 ps under the limit, are
# buffered and routed again. Their extracted slews read up to 1.5 times the global route's estimate,
# so that repair keeps a 40% margin.
export FINAL_SOURCE = eco
export ECO_SETUP_MARGIN = 3
export ECO_ROUNDS = 4
export ECO_SLEW_TARGET = 300
export ECO_SLEW_MARGIN = 40
# Clock pins over this slew (ps) at SS move to a buffer of their own. Sign-off's limit is 60 ps at
# TT, which a wire's slew reads about 1.06 times over at SS (the top's A26 record).
export ECO_CLOCK_SLEW = 62
# No net is routed again by name: T6's ECO router stopped on a scan net that the ECO had not
# touched (DRT-1231), which that run named here; the name belonged to that netlist alone.
export ECO_REROUTE_NETS =

# pictures
export PICTURE_WIDTH = 420
