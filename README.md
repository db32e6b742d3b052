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

The routed top (run A7), 655.020 um by 139.860 um: the eight tiles as
outlines, the top's registers coloured by unit in the bands over and under
the tiles and in the west and east zones; the orange columns over and
under tile 7 and in the east zone are the egress delay registers. The
placed array of run A1 is in `runs/pictures/pip_array_place.png`.

## Status

Not signed off. The tile is routed, repaired by an ECO and streamed to
GDS at its final outline, and its full `signoff` run (T5) ends with
SIGNOFF OPEN: 26 checks pass, DRC, LVS, equivalence, gate-level
simulation, power and IR among them, and electrical stays open on eight
pins over the slew limit. The top is routed, repaired by an ECO stage
that changes no wire, streamed to GDS with its hand-off files, and has
had its first full `signoff` run (A7): SIGNOFF FAIL, with setup met at
every corner, gate-level simulation, power, antenna, parasitics and
electrical passing, equivalence passing in a partial run once the
configuration named the scan inputs that the top rewires, and open items
in hold (not repaired at the top), port-register skew, IR drop in the
east zone, 28 DRC and 49 routing violations and two LVS shorts where
ports on the south edge sit on the power grid's via stacks, and one scan
chain through a synchronizer. The checks that failed only on stale pending rows
pass. The flow's clock tree has since changed (trial A8, not yet routed):
it balances on the global route's wires and feeds the zones and outer
channels through buffers of their own. Every open item is listed in
`signoff/pending`.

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
| Top cells | about 15,000 of its own | 13,391 synthesized, 18,028 placed | A5, A7 |
| Core clock, tile setup at SS | 889 ps | +14.1 ps routed, extracted, after the ECO | T5 |
| Tile hold at FF | no violation | +9.5 ps routed, extracted | T5 |
| Top setup at SS | 889 ps | +47.0 ps routed, extracted, every corner met (sign-off) | A7 |
| Tile insertion delay | 350 ps at most | 250.1 ps at SS (own check) | T5 |
| Tile clock skew | part of 100 ps | 36.0 ps at SS (own check) | T5 |
| Top hold at FF | no violation | -120.4 ps, 4,392 endpoints, not repaired (miss; sign-off) | A7 |
| Top insertion | 595 ps at most | 584.3 ps at SS, routed, both levels (own check) | A7 |
| Array skew, hand-offs | 100 ps, 25 ps | 146.4 ps across the array (miss); tile to tile -21.9 to +4.9 ps; ingress and egress hand-offs 65.2 and 80.7 ps apart (miss); routed, both levels (own check) | A7 |
| Tile utilization | 54% routed | 55.2% routed (miss) | T5 |
| Top global-route overflow | none | 42 after ten rounds (miss) | A7 |
| SLVT share | 32% of cells at most | tile 7.7% routed, top 6.8% routed | T5, A7 |
| Region utilization | 60% at most after global placement | 56.3% at most; the east zone at 60.1% after placement's port buffers, which the floorplan check fails | A5 |
| Tile DRC, LVS | clean | clean: DRC 0, LVS pass | T5 |
| Top DRC, LVS | clean | DRC 28 and LVS 2 shorts, at ports on the south edge over the grid's via stacks (miss; sign-off) | A7 |
| Top flat timing, both levels | no violation | setup -21.8 ps at SS (core reset to tile 0); hold -109.7 ps at SS, -103.5 ps at FF (miss) | A7 |
| Top static IR drop | 1.6% at the workload | 4.20% on VDD, 7.79% on VSS, east zone (miss; sign-off) | A7 |
| Coverage, lines and branches | 90% | 100% at both levels | `52dcb1a` |
| Mutants caught | 85% and 70% | 30/30 and 20/20 at both levels | `52dcb1a` |
| Static IR drop, tile in eight bump phases | 1.0% of the tile's own at 1.25 times the workload | 0.845% at most (phase 7, VSS); sign-off's drop over the tile's own pins 0.38% at the workload, against 0.8% | T5 |

Figures of run T5 come from the flow at commit `30ec74b`, those of runs
A4 and A5 from the flow at commit `4e4187e`, those of the trial A6 from
commit `caaba7e`, and those of run A7 from the flow at commit `bc5805b`
with the ECO stage of commit `23a3eb1`, all on the views of the routed
tile of T5. The trials A8 to A11 ran the tree step of that same commit.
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
with a full sign-off run (A7); the project's own checks of the floorplan,
the scan chains (shift simulation), unknown control outputs after reset,
the SLVT share, flat timing across both levels, insertion and skew, and
the tile's IR drop in the eight bump phases, each seen to fail on a bad
input and each run on the routed top; `make signoff`.

Open, each with its figure in `signoff/pending`: the top's hold, which is
not repaired (up to -120 ps at FF); port-register skew (64 to 69 ps
against 44.5), array skew (146 ps against 100) and the ingress and egress
hand-offs (65 and 81 ps against 25), which the tree of trial A8 is built
to bring in; the top's IR drop in the east zone (7.8% on VSS), which
needs straps of the zones' own; 28 DRC and 49 routing violations and two
shorts where ports on the south edge sit on the grid's via stacks; the
scan chain through the request's synchronizer (the stitching is
mended, not yet placed and routed again); flat setup from the core
reset to tile 0 (-21.8 ps); the tile's utilization (55.2%) and its
electrical item.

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
(T5); the top about 40 minutes from synthesis to global routing (A5; the
tree step of `23a3eb1` adds about ten for its global routes), 2 h 28
min of detailed routing, five minutes for the ECO, final stage and GDS,
two for the hand-off files, 53 for its sign-off run, and about 45 for the
flat timing and clock checks (A7): about nine hours in all, an estimate
from those parts. `.ci/run`
is the test command; it takes about half an hour.

The own checks are `make check`, `check-scan-shift`, `check-xprop`,
`check-slvt`, `check-flat-timing`, `check-clock-skew` and
`check-ir-phases` (the tile's), each with `DESIGN=pip_array` for the top
where it applies, and each has a `-cases` twin that runs it on the bad
inputs in `tests/cases/`. `FLAT_TOP=pip_tile` times the tile alone in the
flat checks. `make pictures` redraws the pictures in `runs/pictures/`
(`PICTURE_STAGE=final` for the routed one).
