export DESIGN_NAME = pip_array
export DESIGN_JSON = designs/pip_array.json

# threads: 7 up to placement, beside the tile's 8 (flow/pip_tile.mk); 14 from the clock tree stage
# to the final stage, which wait for the routed tile's views and run alone. R5's route stage took
# 152 minutes on 7 threads.
THREADS = 7
LATE_THREADS = 14

# libraries and routing layers
export FLOW_VT = LVT RVT SLVT
include flow/asap7.mk
export FLOW_SIGNAL_LAYERS = M2-M7
export FLOW_CLOCK_LAYERS = M4-M7
# The tiles need a quarter of each layer kept back for their crowded crossbar. Above the tiles the top
# has only M7, and its channels and bands are sparse, so it keeps back less.
export FLOW_LAYER_ADJUSTMENT = 0.15

# tile views
# The stages up to placement take the tile's abstract and timing models from its clock tree stage
# (build/pip_tile/abstract), so that they run beside the tile's own routing. The clock tree stage and
# later ones, the hand-off files and sign-off take the routed tile's views (FLOW_MACRO_STAGE = views),
# whose LEF must equal the abstract, or the abstract again (abstract) for trials and early sign-off.
# Up to R5 the stages to detailed routing took the early views, whose outputs come about 6 ps later
# at FF than the routed tile's (R4's record): the top's tree was balanced and its hold repaired on
# them, and R5's ECO then gave 147 endpoints a delay cell, 75 of them behind tile outputs, and routed
# 3,137 nets again.
# Set FLOW_MACRO_STAGE in the environment, not on make's command line, which would hand it on to the
# tile's own make and change the tile's stage fingerprints.
export FLOW_MACRO_STAGE ?= views
export FLOW_MACRO_LEFS = build/pip_tile/$(FLOW_MACRO_STAGE)/pip_tile.lef
export FLOW_MACRO_LIBS_SS = build/pip_tile/$(FLOW_MACRO_STAGE)/pip_tile_ss.lib
export FLOW_MACRO_LIBS_FF = build/pip_tile/$(FLOW_MACRO_STAGE)/pip_tile_ff.lib
SIGNOFF_DEFINES = -D tile_views=$(FLOW_MACRO_STAGE)

# synthesis
export SYNTH_BLACKBOXES = pip_tile
export SYNTH_ABC_DELAY = 500
export SYNTH_SLVT_MAX_PCT = 32

# floorplan
# The top's own cells take about 3,000 um2 once scanned and with port buffers. The egress, about
# 1,000 um2 of it, would fill a 10 um east zone to about 80%, so what passes the placement density
# goes to the bands over and under the last tile. The bands are 9.99 um tall: the band bits' wires
# and the engine buses cross the corners beside the east zone, and at 6.75 um their horizontal
# tracks overflowed there in global routing. The west zone is as
# wide as the east zone, so that the clock pin over the middle channel lies at the centre of the
# north edge. Channels carry the tile-to-tile wires and the chains; bands carry the retiming
# registers of the tile beside them and the configuration pipeline.
export FLOORPLAN_OUTLINE = flow/pip_array_floorplan.tcl
export FLOORPLAN_TILE = pip_tile
export FLOORPLAN_ZONE = 9.99
export FLOORPLAN_CHANNEL = 4.32
export FLOORPLAN_BAND = 9.99
export FLOORPLAN_MARGIN = 0.27
# the grid of the tile pins' tracks (M4 and M5), on which each tile's corner lies
export FLOORPLAN_TILE_GRID = 0.048
# The halo over and under the tiles is 6 nm short of a row, since the tiles sit 6 nm under the row
# grid, on the grid of their pins; the rows next to them then stay whole.
export FLOORPLAN_HALO = 0.54 0.264
export FLOORPLAN_TAP_DISTANCE = 25
export FLOORPLAN_PINS = flow/pip_array_pins.tcl
# Each egress bit keeps its registers in one row, one bit a row in the east zone and the top and
# bottom bits in the bands under and over the last tile. A bit takes about 1.9 um2 with its
# inverters and merge gates, and needs about 7 um of row. With 86 bits in each band the zone stood
# at 60.7% after global placement, and with 100 at 52.2%. Every band bit's wires cross the corner
# between the band and the zone twice, and with 80 bits south and 100 north the corners overflowed
# in global routing. With 76 and 88 the zone reached 60.9%, so the bands take 78 and 94 bits and the
# zone 359; the zone then read 60.0% once placement had added the port buffers (run A12), and 59.6%
# with 80 in the south band (run A13), whose first global route overflowed three times as much.
# Band slots stand in columns 12 um apart, each column on every second row of the band, the rows of
# neighbouring columns offset by one (run A24). With every row taken, in columns 18 um apart, the
# slots stood at 75 to 88% of their area while the band west of them stood at 1 to 3%, and the first
# global route overflowed 131 there, all of it on horizontal tracks through the slots (run A21);
# every second row at 12 um overflowed nowhere, at 18 um (reaching 36 um further west) 136.
export FLOORPLAN_SOURCES = flow/pip_array_egress.tcl flow/pip_array_straps.tcl
export FLOORPLAN_EGRESS_BAND_BITS = 78 94
export FLOORPLAN_EGRESS_BAND_PITCH = 12
export FLOORPLAN_EGRESS_BAND_ROW_STEP = 2

# power grid
# M7 straps come in pairs at an eighth of the tile pitch, one pair in the middle of each channel, and
# one more pair at each zone's outer end, GRID_ZONE_STRAP_INSET (um) inside the core. In the bands, M3
# pairs halfway between the M7 pairs and an M6 pair along each band bring a via within about 2.4 um
# of rail of every cell. M8 and M9 are a mesh of VDD and VSS in turn, of the widest strap that the
# deck allows at its spacing for long wires; a bump's pad covers straps of both rails and lands on its
# own (Packet instruction stage array, Power). Widths and spacings in um.
export GRID_STRATEGY = flow/pip_array_grid.tcl
export GRID_TILE_STRAPS = 8
export GRID_ZONE_STRAP_INSET = 0.5
export GRID_BAND_M3 = 0.09 0.054
export GRID_BAND_M6 = 0.16
export GRID_MESH = 2.0 1.0
# The pins keep off the M7 pairs, so the floorplan stage's fingerprint takes their settings too.
export FLOORPLAN_PIN_STRAPS = $(GRID_TILE_STRAPS) $(GRID_ZONE_STRAP_INSET)
# the egress registers, placed with a gap for the inverter on each output, and their clock gates,
# copied into each band
export GRID_PREPLACE = flow/pip_array_egress_place.tcl flow/pip_array_egress_gates.tcl
export GRID_EGRESS_GAP = 0.216

# bumps
# Sign-off feeds the grid at the flip-chip bumps (make bumps): a square array of BUMP_PITCH, the
# south-west bump's centre BUMP_OFFSET (um, x and y) from the die's corner, VDD and VSS alternating
# along every row and column with BUMP_FIRST at that bump. Each BUMP_PAD wide pad feeds the M9
# straps of its rail that it covers at five points each.
export BUMP_TOML = signoff/pip_array.bumps.toml
export BUMP_PITCH = 50
export BUMP_PAD = 16
export BUMP_OFFSET = 25.782 20.2
export BUMP_FIRST = VDD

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

# clock tree
# The tree step is the top's own (flow/pip_array_cts.tcl): a trunk along the north band to the tile
# pins and to taps for the top's registers, the stock tree builder's trees below the taps and clock
# gates, and chains of delay cells on the early branches. The tiles'
# boundary registers (the context's first and last stage) take 210 ps from the tile pin at SS, from
# the routed tile with its pin driven by the tree's buffer: 213.5 ps on average for the 532
# capturing and 207.3 ps for the 531 launching registers. The delay cells are SLVT like the tree,
# each with its delay at SS into a small load, longest first.
STAGE_SCRIPT_cts = flow/pip_array_cts.tcl
export CTS_TILE_BOUNDARY = 210
export CTS_DELAY_CELLS = HB4xp67_ASAP7_75t_SL 47 HB3xp67_ASAP7_75t_SL 38 HB2xp67_ASAP7_75t_SL 28 HB1xp67_ASAP7_75t_SL 19
export CTS_DELAY_ROUNDS = 12
# the global route on which the delay rounds read the tree's arrivals, as the global route stage's
export CTS_ROUTE_OPTIONS = -allow_congestion -congestion_iterations 10
# CTS_BRANCH_OFFSETS (pairs of a name part and ps) may set branches apart from the registers' target.
# It is unset: in trials A9 to A11 earlier retiming registers took a third to three fifths off the
# hold to repair, but the port budgets' reference register then moved with them, and the earliest
# register came within the 100 ps skew budget only at offsets whose gain the reference took back.
# the legalizer's reach after the tree, in um across and up: the east zone is 10 um wide, so its
# cells move along it
export CTS_PLACE_DISPLACEMENT = 30 60
STAGE_SCRIPT_global_route = flow/pip_array_global_route.tcl
STAGE_HOOKS = flow/pip_array_repair.tcl flow/pip_array_nets.tcl flow/pip_array_arrival.tcl
# The first global route of the top may end with some overflow in the corners beside the east zone,
# which detailed routing then clears, rather than stop the flow after many rounds.
export GLOBAL_ROUTE_OPTIONS = -allow_congestion -congestion_iterations 10
# The router's passes are capped: see flow/pip_array_route.tcl.
STAGE_SCRIPT_route = flow/pip_array_route.tcl
export ROUTE_END_ITERATION = 20
# The ECO stage renames the nets that share their driver's name, balances the clock branches and
# mends slew, setup and hold by turning cells into other flavours, which keeps every wire; then it
# gives the hold misses that are left delay cells and routes their nets and the route stage's
# violations again (flow/pip_array_eco.tcl); the final stage takes its database.
STAGE_SCRIPT_eco = flow/pip_array_eco.tcl
export ECO_ROUNDS = 2
# Delay added at SS by turning a delay cell from SLVT to LVT and from LVT to RVT, in ps, from the
# kit's Liberty at 20 ps of input slew into 1.44 fF; a step may overshoot the branch's need by the
# tolerance.
export ECO_CLOCK_STEPS = HB1xp67 4.7 7.6 HB2xp67 6.7 11.5 HB3xp67 9.0 16.1 HB4xp67 11.4 20.9
export ECO_CLOCK_TOLERANCE = 2
export ECO_CLOCK_ROUNDS = 8
export ECO_GUARD = 10
# Hold misses left after the flavour rounds get delay cells with this margin (ps), and the router then
# routes their nets and the nets that the route stage left in violation, in as many passes as that
# stage had (flow/pip_array_eco.tcl, part 4).
export ECO_HOLD_MARGIN = 5
# hold margins (ps) at the tiles' inputs and on paths from the tiles' outputs, which cover how much
# worse than through the tile's Liberty flat timing reads them (run E1)
export ECO_HOLD_MARGIN_TILE_INPUTS = 16
export ECO_HOLD_MARGIN_TILE_OUTPUTS = 9
# delay cells for the endpoints that the repair leaves, smallest first, and the setup slack (ps) that
# an endpoint needs to get one
export ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export ECO_HOLD_SETUP = 60
# setup paths within this margin (ps) on the routed and extracted wires turn one cell faster
export ECO_SETUP_MARGIN = 3
# Clock pins over this slew (ps) at SS on the extracted wires move to a buffer of their own.
# Sign-off's limit is 60 ps at TT. On A26's routed wires the worst clock pins read 68.2 ps at SS and
# 64.5 ps at TT: a slew that the wire sets reads about 1.06 times as much at SS as at TT, so 60 ps at
# SS stands for about 57 ps at TT.
export ECO_CLOCK_SLEW = 60
# Old cells within this many um of a new cell are free to move in the ECO's legalization, each reach
# tried in turn until every new cell has a site (flow/pip_array_eco.tcl). At a reach of 0 every old
# cell stays and the new cells may go ECO_PLACE_DISPLACEMENT um across and up, as far as the clock
# tree stage's legalizer reaches: a delay cell's place matters little on paths with 500 ps of setup.
export ECO_NEIGHBOUR = 0 2 3 4
export ECO_PLACE_DISPLACEMENT = 30 60
export ECO_VIOLATION_REPORT = $(FLOW_BUILD)/route/drc.rpt
export ECO_ROUTE_END_ITERATION = $(ROUTE_END_ITERATION)

# The last fixes on the ECO's routed database (flow/pip_array_fix.tcl): hold endpoints still within
# ECO_HOLD_MARGIN get a delay cell, and the cells of nets shorted to a supply within FIX_CLEARANCE um
# of each short move out of that box; their nets are routed again. The final stage takes its database.
STAGE_SCRIPT_fix = flow/pip_array_fix.tcl
export FIX_CLEARANCE = 1.0
export FINAL_SOURCE = fix
include flow/backend_settings.mk
STREAM_MACRO_GDS = build/pip_tile/final/final.gds
# The clock tree stage repairs setup only (flow/pip_array_repair.tcl). Global route repairs hold too,
# 1,000 endpoints a pass, save at the egress registers' data inputs (flow/pip_array_global_route.tcl): with them,
# in run A13 as in trial H1, the repair's cells pushed the east zone's cells up to 30 um along it,
# the legalized wire length rose 15%, and the global route that followed had not ended after 25
# minutes.
export REPAIR_HOLD = 0
export GLOBAL_ROUTE_HOLD = 1
export GLOBAL_ROUTE_HOLD_EXCEPT = u_egress.* ctx_out_*
export GLOBAL_ROUTE_HOLD_PER_PASS = 1000
# Its hold cells are not sized to need after the repair (REPAIR_HOLD_SIZES, flow/hold_cells.tcl), as the
# tile's are: tried on R2's tree, the first resize after the repair's own global route stopped with
# EST-0104 (inconsistent parasitics state), with or without an incremental global route opened first.
# the buffer that a clock gate's enable gets from its input port, kept from hold repair
export GLOBAL_ROUTE_ENABLE_BUFFER = BUFx2_ASAP7_75t_SL
# the delay cell that an input port's buffer becomes on a path that misses hold, and the setup slack
# (ps) that it leaves at least (flow/pip_array_global_route.tcl)
export GLOBAL_ROUTE_PORT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export GLOBAL_ROUTE_PORT_DELAY_SETUP = 100

# pictures
export PICTURE_WIDTH = 900
