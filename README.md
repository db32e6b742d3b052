# Handsaw-PIP packet instruction stage array

The packet instruction stage array passes one parsed packet header context per
core clock through eight identical VLIW stage tiles and hands it on 45 cycles
later. Each tile executes one 256-bit instruction on its packet: an operand
crossbar over the sixteen 32-bit context words, five ALU slots, two shift-mask
units, a 16-entry match and action table that predicates the results, a
128-bit lookup key, and a merge of the results and the previous stage's
lookup response. The top holds the tile row, the ingress and egress
registers, the retiming of the instruction and engine buses, and an AHB-Lite
slave on its own clock that writes the tables and constants.

It is built in ASAP7 at 1.125 GHz as two levels: `pip_tile`, hardened once and
placed eight times, and `pip_array`.

<img src="runs/pictures/pip_tile_final.png" alt="Routed tile, registers coloured by unit" width="240">

The routed tile (run T5), 75.600 um by 119.880 um, with its registers
coloured by unit: the sixteen context words run from the input registers
on the west edge to the output registers on the east edge, the crossbar,
ALUs and merge form the central column, the instruction register lies
along the north edge and the key and response registers along the south
edge.

<img src="runs/pictures/pip_array_final.png" alt="Routed top, registers coloured by unit" width="600">

The routed top (run A12), 655.020 um by 139.860 um: the eight tiles as
outlines, the top's registers coloured by unit in the bands over and under
the tiles and in the west and east zones; the orange columns over and
under tile 7 and in the east zone are the egress delay registers. The
placed array of run A1 is in `runs/pictures/pip_array_place.png`.

## Status

Not signed off as a whole. The tile is routed, repaired by an ECO that
buffers and reroutes its last slew misses, and streamed to GDS at its
final outline, and its full `signoff` run (T6) ends with SIGNOFF PASS.
The top has been routed twice, on the tile of T5. Its second route
(A12) has the mended scan stitching, pins clear of the grid's via stacks,
a strap pair of the east zone's own, and hold repaired at global route
save at the egress registers; its full `signoff` run ends with SIGNOFF
FAIL: equivalence, gate-level simulation, power, electrical, parasitics,
placement, grid and structure pass; slack is open on 9 setup
endpoints (-12.6 ps at SS, engine response inputs behind hold cells) and
on hold at the egress registers (1,585 endpoints at FF, worst -73.8 ps;
-73.9 ps at SS and TT; A7: 4,392 and -120.4 ps); routing and LVS on five
shorts in one spot over tile 7 (seven router violations, A7: 49); IR on
3.78% and 6.55% against 1.6%, now under tile 7; and the items below.
Crossings and DRC (clean in the 185 of 924 windows that the deck ran on)
passed every item and failed only on their stale pending rows, which are
gone. Every open item is listed in `signoff/pending`.

RTL freeze is declared: the RTL in `rtl/` and the sizing parameter
`ALU_SLOTS = 5` are frozen as they stand at this commit (unchanged since
commit `92dc0d3`). Later RTL changes need a reason from a report, a review
or a failing test. The outlines are:

| Level | Die (um) | Die area (um2) | Core |
|---|---|---|---|
| Tile | 75.600 x 119.880 | 9,063 | 73.440 x 117.720 um, 1.603 times as tall as wide |
| Top | 655.020 x 139.860 | 91,611 | eight tiles at a pitch of 79.920 um, zones and bands 9.99 um, channels 4.32 um |

The tile's core is sized for 54% routed utilization with 13% growth from
the scanned netlist; the routed tile reached 55.2% (T5, T6), which is
listed as a miss. Its cell area grew 15.8%, and the hold cells are more
than half of that growth (run T6's record).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1 packet per cycle | 1.0 | array bench, workload; `52dcb1a` |
| Tile latency | 6 cycles at most | 5 | tile bench, workload; `52dcb1a` |
| Array latency | 52 cycles at most | 45 | array bench, workload; `52dcb1a` |
| Tile cells | about 26,000 | 26,056 synthesized, 30,771 routed with taps | T6 |
| Top cells | about 15,000 of its own | 13,391 synthesized, 18,028 placed; 26,847 routed, 7,439 of them hold cells | A5, A12 |
| Core clock, tile setup at SS | 889 ps | +13.3 ps routed, extracted, after the ECO (T5 +14.1) | T6 |
| Tile hold at FF | no violation | +9.5 ps routed, extracted | T6 |
| Tile slew at SS | 320 ps | 299.0 ps at most, routed, extracted | T6 |
| Top setup at SS | 889 ps | -12.6 ps at 9 endpoints, engine response inputs behind hold cells (miss; sign-off); +47.0 ps before hold repair | A12, A7 |
| Tile insertion delay | 350 ps at most | 250.1 ps at SS (own check) | T5 |
| Tile clock skew | part of 100 ps | 36.0 ps at SS (own check) | T5 |
| Top hold at FF | no violation | -73.8 ps, 1,585 endpoints, all but one at the egress registers, which the repair leaves out (miss; sign-off); A7 without repair -120.4 ps, 4,392 | A12 |
| Top insertion | 595 ps at most | 535.6 ps at SS, routed, both levels (own check) | A12 |
| Array skew, hand-offs | 100 ps, 25 ps | 101.8 ps across the array (miss); ingress 33.9 ps and tile 5 to 6 31.1 ps apart (miss); tile 7 to egress and the other tile hand-offs within 25; routed, both levels (own check) | A12 |
| Port registers against the mean clock arrival | 44.5 ps (5% of the period) | 46.2 ps at SS, 50.1 at TT, 52.1 at FF, 39 to 148 of 4,002 registers over (miss; sign-off) | A12 |
| Tile utilization | 54% routed | 55.2% routed (miss) | T6 |
| Top global-route overflow | none | 28 after the first global route (miss) | A12 |
| SLVT share | 32% of cells at most | tile 7.7% routed, top 4.8% routed | T6, A12 |
| Region utilization | 60% at most after global placement | 56.2% at most; the east zone at 60.0% after placement's port buffers, which the floorplan check fails | A12 |
| Tile DRC, LVS | clean | clean: DRC 0, LVS pass | T6 |
| Top DRC, LVS | clean | DRC clean in the 185 of 924 windows that the deck ran on; LVS 5 shorts in one spot of the north band over tile 7 (miss; sign-off) | A12 |
| Top flat timing, both levels | no violation | setup -19.1 ps at SS (engine response input); hold -73.9 ps at SS, -73.8 ps at FF at the egress, boundary paths -17.2 ps at FF (miss); shift passes | A12 |
| Top static IR drop | 1.6% at the workload | 3.78% on VDD at tile 7, 6.55% on VSS in the south band under tile 7 (miss; sign-off) | A12 |
| Coverage, lines and branches | 90% | 100% at both levels | `52dcb1a` |
| Mutants caught | 85% and 70% | 30/30 and 20/20 at both levels | `52dcb1a` |
| Static IR drop, tile in eight bump phases | 1.0% of the tile's own at 1.25 times the workload | 0.845% at most (phase 7, VSS); sign-off's drop over the tile's own pins 0.38% at the workload, against 0.8% | T5 |

Figures of run T5 come from the flow at commit `30ec74b`, those of run
T6 from the ECO stage of commit `c702d68` on T5's route, those of runs
A4 and A5 from the flow at commit `4e4187e`, those of the trial A6 from
commit `caaba7e`, and those of run A7 from the flow at commit `bc5805b`
with the ECO stage of commit `23a3eb1`, and those of run A12 from the
flow at commit `4f62942`, all on the views of the routed tile of T5. The
trials A8 to A11 ran the tree step of `23a3eb1`, and the hold trials H1
and H2 scripts on A8's tree.
The sizing parameter
`ALU_SLOTS` is 5: the first synthesis gave 23,583 cells at four slots,
26,072 at five and 28,617 at six (run T1).

### Closed and open

Closed: the specification, the interface and the review table; the RTL at
full size and its freeze; both benches with every run passing, 100% line
and branch coverage and no surviving mutant; constraints for both levels
and modes; the tile from RTL to GDS at its final outline, with an ECO
stage for the last violations, its views for the top (LEF, Liberty at SS,
TT and FF, netlist) and a full sign-off run; the top from RTL through
placement, clock tree, global and detailed routing, an ECO stage, GDS and
its hand-off files (GDS, netlist, SPEF, SDC of each mode at SS and FF),
with full sign-off runs (A7, A12); scan chains that end no stretch on a
synchronizer's first stage (crossings passes); the project's own checks
of the floorplan, the scan chains (shift simulation), unknown control
outputs after reset, the SLVT share, flat timing across both levels,
insertion and skew, and the tile's IR drop in the eight bump phases, each
seen to fail on a bad input and each run on the routed top; `make
signoff`.

Open, each with its figure in `signoff/pending`: the top's hold at the
egress registers, which the repair leaves out (1,585 endpoints at FF,
worst -73.8 ps): each delay stage's registers hang from a clock gate of
their own across the zone and both bands of tile 7, and the band
registers come 20 to 30 ps later; nine setup endpoints (-12.6 ps) where
a hold cell sits ahead of an input buffer that also feeds a clock gate;
port-register skew (46 to 52 ps against 44.5), array skew (101.8 ps
against 100), two hand-offs (34 and 31 ps against 25) and the tile pins
over the trunk's share; IR drop under tile 7 (6.55% on VSS); five shorts
and seven router violations in one spot over tile 7; the east zone at
60.0% and 25 context output pins off tile 7's heights (floorplan check);
the hold false path from the held configuration registers, which also
covers their scan paths inside the fabric clock and has no proof or
assertion yet (sign-off's exceptions note); the tile's utilization
(55.2%); and a top run on the views of T6's tile.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | tile (`rtl/tile`), top (`rtl/array`) and shared modules |
| `model/`, `tb/` | reference model and the two testbenches |
| `constraints/` | SDC for each level and mode, and the flow's own |
| `flow/` | Yosys and OpenROAD stage scripts and their settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and picture scripts |
| `runs/` | run table, run records and layout pictures |

## Building

The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. The sign-off command `signoff` must be installed: it is the
project's sign-off, and only its SIGNOFF PASS counts as signed off.

    make gds views                      # tile: synthesis to GDS and its views for the top
    make final DESIGN=pip_array         # top, on the routed tile's views
    make handoff DESIGN=pip_array       # top's GDS, netlist, SPEF, and SDC at SS and FF
    make signoff                        # both levels to GDS, sign-off and every own check
    make ci                             # what CI runs

Each stage writes `build/DESIGN/STAGE/STAGE.odb` and reruns only when the
content of its inputs changes. The tile's stages are synthesis, floorplan,
grid, global placement, placement, clock tree, global route, detailed
route, ECO and final; its detailed route took about three hours on eight
threads (T5). `FLOW_MACRO_STAGE=abstract`, set in the environment, runs
the top on the tile's clock-tree-stage views instead, as CI's early
sign-off does. `make signoff` (`scripts/signoff.sh`) has not been run
from a clean checkout to its end in one go. Its parts, each run on eight
threads: the tile to GDS, views and sign-off about four hours and a half
(T5); the top, synthesis apart, 10 minutes from floorplan to placement,
14 for the clock tree and 15 for global routing with its hold repair,
2 h 49 min of detailed routing, five minutes for the ECO, final stage and
GDS, two for the hand-off files, 46 for its sign-off run, and 26 for the
own checks run side by side (A12): about nine hours in all, an estimate
from those parts. `.ci/run`
is the test command; it takes about half an hour.

The own checks are `make check`, `check-scan-shift`, `check-xprop`,
`check-slvt`, `check-flat-timing`, `check-clock-skew` and
`check-ir-phases` (the tile's), each with `DESIGN=pip_array` for the top
where it applies, and each has a `-cases` twin that runs it on the bad
inputs in `tests/cases/`. `FLAT_TOP=pip_tile` times the tile alone in the
flat checks. `make pictures` redraws the pictures in `runs/pictures/`
(`PICTURE_STAGE=final` for the routed one).
