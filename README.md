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
edge. The top after global routing (run A5) is in
`runs/pictures/pip_array_global_route.png`, and the placed array of run
A1 in `runs/pictures/pip_array_place.png`.

## Status

Not signed off. The tile is routed, repaired by an ECO and streamed to
GDS at its final outline, and its full `signoff` run (T5) ends with
SIGNOFF OPEN: 26 checks pass, DRC, LVS, equivalence, gate-level
simulation, power and IR among them, and electrical stays open on eight
pins over the slew limit. The top has a clock tree of its own, balanced to
the tiles' boundary registers, and is globally routed (run A5), but its
detailed route had not ended when this pass closed (397 violations left
after its sixteenth pass), so it has no GDS or sign-off run yet. Its hold
is not repaired: the repair's cells crowded the east zone until global
routing no longer converged (run A4). A trial of a clock tree whose trunk
serves the tiles and the top's registers alike (A6, through the clock
tree stage and a global-route probe) brought the insertion under its
budget and took the trunk off the tiles; the flow now builds that tree.
Every open item is listed in `signoff/pending`.

RTL freeze is declared: the RTL in `rtl/` and the sizing parameter
`ALU_SLOTS = 5` are frozen as they stand at this commit (unchanged since
commit `92dc0d3`). Later RTL changes need a reason from a report, a review
or a failing test. The outlines are:

| Level | Die (um) | Die area (um2) | Core |
|---|---|---|---|
| Tile | 75.600 x 119.880 | 9,063 | 73.440 x 117.720 um, 1.603 times as tall as wide |
| Top | 655.020 x 139.860 | 91,611 | eight tiles at a pitch of 79.920 um, zones and bands 9.99 um, channels 4.32 um |

The tile's core is sized for 54% routed utilization with 13% growth from
the scanned netlist; the routed tile reached 55.2% (T5), which is listed
as a miss.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1 packet per cycle | 1.0 | array bench, workload; `52dcb1a` |
| Tile latency | 6 cycles at most | 5 | tile bench, workload; `52dcb1a` |
| Array latency | 52 cycles at most | 45 | array bench, workload; `52dcb1a` |
| Tile cells | about 26,000 | 26,056 synthesized, 30,760 routed with taps | T5 |
| Top cells | about 15,000 of its own | 13,391 synthesized, 18,028 placed | A5 |
| Core clock, tile setup at SS | 889 ps | +14.1 ps routed, extracted, after the ECO | T5 |
| Tile hold at FF | no violation | +9.5 ps routed, extracted | T5 |
| Top setup at SS | 889 ps | +31.7 ps after global routing, estimated wires | A5 |
| Tile insertion delay | 350 ps at most | 250.1 ps at SS (own check) | T5 |
| Tile clock skew | part of 100 ps | 36.0 ps at SS (own check) | T5 |
| Top hold at FF | no violation | -117.5 ps after global routing, not repaired (miss) | A5 |
| Top insertion | 595 ps at most | tiles' latest registers about 614 ps at SS after the tree, estimated (miss, A5); about 537 ps with one trunk for tiles and registers (trial A6) | A5, A6 |
| Array skew, boundary registers | 100 ps, 25 ps | top registers within 17 ps of the tiles' boundary registers at SS, estimated (A5); within about 20 ps (trial A6) | A5, A6 |
| Tile utilization | 54% routed | 55.2% routed (miss) | T5 |
| Top global-route overflow | none | 958 after the tree, on seven clock trunk nets across the tiles (miss) | A5 |
| SLVT share | 32% of cells at most | tile 7.7% routed, top 0.1% placed | T5, A5 |
| Region utilization | 60% at most after global placement | 56.3% at most | A5 |
| Tile DRC, LVS | clean | clean: DRC 0, LVS pass | T5 |
| Top DRC, LVS | clean | not run: detailed route unfinished, 397 router violations after its sixteenth pass (miss) | A5 |
| Coverage, lines and branches | 90% | 100% at both levels | `52dcb1a` |
| Mutants caught | 85% and 70% | 30/30 and 20/20 at both levels | `52dcb1a` |
| Static IR drop, tile in eight bump phases | 1.0% of the tile's own at 1.25 times the workload | 0.845% at most (phase 7, VSS); sign-off's drop over the tile's own pins 0.38% at the workload, against 0.8% | T5 |

Figures of run T5 come from the flow at commit `30ec74b`, those of runs
A4 and A5 from the flow at commit `4e4187e`, and those of the trial A6
from the flow at commit `caaba7e`, all on the views of the routed tile of
T5. The sizing parameter
`ALU_SLOTS` is 5: the first synthesis gave 23,583 cells at four slots,
26,072 at five and 28,617 at six (run T1).

### Closed and open

Closed: the specification, the interface and the review table; the RTL at
full size and its freeze; both benches with every run passing, 100% line
and branch coverage and no surviving mutant; constraints for both levels
and modes; the tile from RTL to GDS at its final outline, with an ECO
stage for the last violations, its views for the top (LEF, Liberty at SS,
TT and FF, netlist) and a full sign-off run; the top through placement
with every region under 60%, a clock tree that balances its registers to
the tiles' boundary registers, and global routing; the project's own checks
of the floorplan, the scan chains (shift simulation), unknown control
outputs after reset, the SLVT share, flat timing across both levels,
insertion and skew, and the tile's IR drop in the eight bump phases, each
seen to fail on a bad input; `make signoff`.

Open: the top's detailed route, GDS and sign-off run, now on the tree of
A6; the top's hold, which is not repaired; the room that global routing
gives M7 over the tiles, where nets between the bands over and under
tile 7 overflow; flat timing and insertion and
skew across both levels, which need the routed top; the tile's
utilization (55.2%) and the items of its sign-off run listed in
`signoff/pending`.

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
sign-off does. `make signoff` (`scripts/signoff.sh`) has not run to its
end yet, since the top is not routed; the tile part took about four hours
and a half. The top takes about 40 minutes from synthesis to global
routing (A5); its detailed route had run about 2 h 20 min on eight
threads, with 397 violations left after its sixteenth pass, when last
read before this pass ended. `.ci/run`
is the test command; it takes about half an hour.

The own checks are `make check`, `check-scan-shift`, `check-xprop`,
`check-slvt`, `check-flat-timing`, `check-clock-skew` and
`check-ir-phases` (the tile's), each with `DESIGN=pip_array` for the top
where it applies, and each has a `-cases` twin that runs it on the bad
inputs in `tests/cases/`. `FLAT_TOP=pip_tile` times the tile alone in the
flat checks. `make pictures` redraws the pictures in `runs/pictures/`
(`PICTURE_STAGE=final` for the routed one).
