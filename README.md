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

<img src="runs/pictures/pip_array_final_r6.png" alt="Routed top of run R6, registers coloured by unit" width="480">

The routed top that is handed off (run R6, commit `37de47d`), 651.564 um
by 140.400 um: the eight tiles as outlines, the top's registers coloured
by unit in the bands over and under the tiles and in the west and east
zones; the orange columns over and under tile 7 and in the east zone are
the egress delay registers. The routed tile that is handed off (runs R4
and R5, 75.168 um by 120.420 um) is in
`runs/pictures/pip_tile_final_r4.png`. The release's layouts (run R1b)
are in `runs/pictures/pip_array_final.png` and
`runs/pictures/pip_tile_final.png`.

## Release 1.0

Release 1.0 is declared on commit `c95fec9`. Its figures come from two runs:

- R1: one `make signoff` from a clean checkout of commit `d1d2552`, with
  an empty build folder, in 3 h 14 min on this machine's 15 cores. The
  tile ends with SIGNOFF PASS (28 items). The top ends with SIGNOFF
  FAIL: its ECO's router left two shorts to VDD at the via stacks under
  an M7 strap (routing, LVS), and sign-off read hold at -0.18 ps on one
  path from tile 7 into the egress.
- R1b: R1's build folder taken on by commit `50c9995`, whose new fix
  stage after the top's ECO moves the shorted cells, gives the hold
  endpoints within 5 ps a delay cell and routes their nets again. Every
  earlier stage's files and settings are unchanged, so those stages were
  not run again (the top ECO's fingerprint, recomputed, came out
  different all the same, as the record says). The fix, final, GDS and
  hand-off stages took 41 minutes. The top ends with SIGNOFF PASS: 30
  items passed, setup +4.5 ps at SS, hold +0.23 ps at FF, static IR drop
  1.38% against 1.6%, DRC clean in the 185 of 924 windows that the deck
  ran on, routing and LVS clean.

In the release both levels were signed off by `signoff`, but not the
design as a whole, since the project's own checks missed on these items:

- clock hand-offs between neighbouring tiles and from the ingress to
  tile 0, 27.3 to 52.4 ps apart against 25 ps (R1): the tiles' clock pins
  arrive 272.3 to 294.4 ps after the port, pairs of tiles share one
  buffer, and the ingress's branch had no slower flavour left;
- flat timing across both levels, hold -1.7 ps at SS and -3.3 ps at FF
  on paths across a tile's boundary (R1b), which the tiles' Liberty
  times up to 8 ps (outputs) and 18 ps (inputs) more optimistically than
  the flat netlist;
- five context output pins a row off their egress registers in the
  floorplan check;
- the tile's utilization (56.1% against 54%) and aspect (1.586 against
  1.6).

## After release 1.0

The flow has changed since the release. Its first full run, R2
(`runs/r2-second-clean-run.rst`), did not reach sign-off at the top:

- The tile is 1.6 times as tall as wide with its die margins (75.168 um
  by 120.420 um, aspect 1.602), on a pitch that keeps the tile pins on the
  top's tracks; the top follows at 651.564 um by 140.400 um, with the
  bump map centred again (run X2).
- Each tile clock pin has a buffer of its own and each tile's branch its
  own delay chain, and the band sinks over the end tiles have band taps of
  their own (run X1). In R2 the tile pins came 301.7 to 307.6 ps after
  the clock port at the clock tree stage, 6 ps apart (R1: 19 ps).
- The egress registers stay fixed in slots that skip the band straps
  (run P1). R2's placed top passes every item of the floorplan check.
- The ECO, fix and final stages read the parasitics for each corner and
  print each mode and corner from a session of its own, which on R1b's
  databases equalled sign-off within 0.05 ps (run V4). The ECO has E1's
  larger clock delay cells and boundary hold margins (run E1).

R2 routed both levels (2 h 2 min to its end). The tile missed sign-off
on one clock pin (77.0 ps at TT against 60), a register 68 um from its
leaf buffer, and passed every other item. The tile's ECO now splits such
pins; taken on from R2's build (R2b), that passed the slew but the
register then missed the port skew (60.7 ps from the mean at SS against
44.45), so R2b's tile was not signed off. The top's ECO
stopped in R2 and R2b: 80 hold cells on paths into the egress found no
site in the east zone (DPL-0036), also with the old cells around them set
free.

Runs R3 and R4 (`runs/r4-fourth-clean-run.rst`) followed, from clean
checkouts:

- The tile takes trial U1's attempts: hold cells sized to need after each
  hold repair at the global route, scan chains ordered by clock leaf after
  the tree, and HB4 delay cells as input buffers; and a register more than
  55 um from its leaf buffer gets a leaf of its own when the tree is built.
- The top's ECO sizes its new and turned hold cells to need before
  legalizing them, and frees the old cells within 2, 3 and then 4 um of
  them. On R2's database that legalized at 2 um (trial R2c).
- R3 (`11e3071`) stopped in the top's clock tree stage: the tile's
  settings reached the top's make through the environment. `make signoff`
  and `make ci` now run each level rid of them (`f9e03a1`).
- R4 (`bda85f2`): the tile ends with SIGNOFF PASS (27 items, written with
  `--record`): setup +9.9 ps at SS, hold +3.2 ps at FF, utilization
  53.97% against 54%, clock slew and port skew met; its own checks pass.
  The top routed to 17 violations; its ECO legalized at 2 um but stopped
  in its detailed route on a pin without an access point (DRT-1231),
  whose name the stage looked up without its escapes. That lookup is
  fixed in the following commit.

## Run R5

R5 (`runs/r5-core-reset-hold.rst`) is `make signoff` from a clean checkout
of `831760f`, with the core reset hold, and with the checkout moved to
`8767bc0` (bench and documents only) before its sign-off steps. The tile
repeats R4's figures, ends with SIGNOFF PASS (28 items) and passes its own
checks; it is the tile that is handed off. The top's ECO freed the old
cells within 2 um of its new ones, so that 1,604 cells were new or moved,
and its detailed route left 24 violations, setup -114.4 ps at SS and hold
-13.9 ps at FF; the fix stage's route was stopped at 884 violations, not
converging. R6 builds the top again from its clock tree stage.

## Top on the routed tile's views (run R6)

R6 (`runs/r6-routed-tile-views.rst`) builds the top with the core reset
hold again from its clock tree stage, on commit `37de47d`, with the
tile and the top's stages up to placement taken from R5's build folder,
whose inputs these commits leave alone. Two changes took it through:
the top's stages from the clock tree on take the routed tile's views,
so that its tree and hold repair see the tile's routed timing, and run
alone on 14 threads (`b0517b7`); and the ECO legalizes its new cells with
every old cell locked, so that only their nets lose their wires
(`37de47d`). Hold at FF before the ECO read -9.7 ps (R5: -17.2 ps), and
after its clock rounds -1.7 ps (R5: -6.3 ps). The ECO placed 548 new
and resized cells (R5: 1,604 new or moved), its router met a pin without
an access point once and, started again as the stage is written to,
ended at 0 violations in 38 minutes. The fix stage gave 80 endpoints
within the 5 ps hold margin a delay cell and routed to 0 violations. The
final stage read setup +7.3 ps at SS and hold +2.9 ps at SS and +4.7 ps
at FF. Its sign-off figures are recorded in `runs/signoff.csv`; the
targets table gives them, and "Closed and open" what the run leaves
open.

## Targets

The figures are those of the layouts that are handed off: the tile of
runs R4 (commit `bda85f2`) and R5 (commit `831760f`), whose tile stages
gave the same layout, and the top of run R6 (commit `37de47d`), each
figure with the run that measured it. The release's figures (R1, R1b,
`runs/r1-release.rst`) follow some for comparison; every run is in
`runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 packet per cycle | 1.0 at both levels (sign-off's bench) | R5, R6 |
| Tile latency | 6 cycles at most | 5 (sign-off's bench) | R5 |
| Array latency | 52 cycles at most | 45 (sign-off's bench) | R6 |
| Coverage, lines and branches | 90% | 100% at both levels (sign-off) | R5, R6 |
| Mutants caught | 85% and 70% | 100% at both levels (sign-off) | R5, R6 |
| Tile cells | about 26,000 | 26,056 synthesized, 29,466 placed and routed (sign-off's counts) | R5 |
| Top cells | about 15,000 of its own | 13,407 synthesized, 24,702 placed and routed (sign-off's counts) | R6 |
| Core clock, tile setup at SS | 889 ps | +9.9 ps (sign-off); R1 +16.7 ps | R4, R5 |
| Tile hold | no violation | +3.2 ps at FF, the worst corner (sign-off); R1 +11.2 ps | R4, R5 |
| Tile slew at SS | 320 ps | met at every pin (sign-off) | R4, R5 |
| Tile insertion and skew | 350 ps; part of 100 ps | mean arrival 226.5 ps at SS (final stage), skew 38.9 ps, port skew 21.2 ps (sign-off); R1 227.1 ps, 34.8 ps | R4, R5 |
| Tile utilization | 54% routed | 53.97% on the 1.6 outline (final stage; sign-off cell area 4,621.8 um2); R1 56.1% | R4, R5 |
| Tile aspect | 1.6 | die 1.602 (75.168 um by 120.420 um; own floorplan check); R1's die 1.586 | R4, R5 |
| Tile DRC, LVS | clean | clean: the router ends at 0 violations, DRC and LVS pass (sign-off) | R4, R5 |
| Top setup at SS | 889 ps | +7.3 ps (sign-off); R1b +4.5 ps | R6 |
| Top hold | no violation | +2.9 ps (sign-off); R1b +0.23 ps | R6 |
| Top insertion | 595 ps at most | 512.1 ps at SS, both levels (own check); R1 549.6 ps | R6 |
| Array skew | 100 ps | 70.7 ps at SS, both levels (own check); R1 82.4 ps | R6 |
| Clock hand-offs | 25 ps | ingress to tile 0 38.3 ps, tile 6 to 7 26.3 ps apart (miss; own check); the other seven within 25; R1 four over 25 (ingress to tile 0 52.4 ps) | R6 |
| Port registers against the mean clock arrival | 44.5 ps (5% of the period) | 43.7 ps at SS (sign-off); R1 35.3 ps | R6 |
| Top global-route overflow, router | none | none at the global route; the detailed route leaves 3 violations, the ECO's router 0, the fix stage's router 0 | R6 |
| Top DRC, LVS | clean | clean: the fix stage's router ends at 0 violations, DRC (258 rules) and LVS pass (sign-off) | R6 |
| Region utilization | 60% at most after global placement | 59.5% at most, the east zone after placement (own floorplan check, on R5's placement, which R6 kept) | R6 |
| Context output pins | level with their egress rows | every pin level with its register's row (own floorplan check, on R5's placement); R1b 5 pins a row off | R6 |
| Flat timing, both levels | no violation | setup +7.3 ps at SS; hold -2.4 ps at SS in func and shift, from tile 4's outputs into the top (miss; own check), +1.4 ps at FF; R1b -1.7 ps at SS and -3.3 ps at FF | R6 |
| SLVT share | 32% of cells at most | tile 8.4% (R5), top 4.8% (R6); own check | R5, R6 |
| Top static IR drop | 1.6% at the workload | 1.49% at worst, VSS (sign-off); R1b 1.38% | R6 |
| Static IR drop, both levels | 3% at 1.25 times the workload, 2.0% of it the top's and 1.0% the tile's own | 1.68% at most (tile 7, VDD), the top's part 1.15% at most over a tile and 1.83% in its own cells (north band, VSS), the tile's own 0.79% at most; every tile at its own bump phase (`make ir-maps`); R1 1.756% | R6 |
| Static IR drop, tile in eight bump phases | 1.0% of the tile's own at 1.25 times the workload | 0.792% at most; 2.973% from the bumps against 3.0% (own check); R1 0.785%, 2.553% | R4, R5 |

<img src="runs/pictures/pip_array_ir_tile7_vdd_r6.png" alt="Static VDD drop over tile 7, the worst of the IR maps" width="200">

The worst of the static IR maps of the layout that is handed off: VDD
drop over tile 7 at its bump phase, 1.25 times the workload (run R6,
`make ir-maps`); the dots are the rail's bumps, and the scale runs to
the 3% limit (21 mV). The map of the top's own cells on VSS, whose worst
place is in the north band, is `runs/pictures/pip_array_ir_top_vss_r6.png`.

## Closed and open

Closed: the specification, the interface and the review table; the RTL at
full size and its freeze (`ALU_SLOTS = 5`), with the core reset hold added
after it; both benches with every run passing, 100% line and branch
coverage and no surviving mutant; constraints for both levels and modes;
both levels from RTL to GDS by `make`, with ECO stages for the last
violations. Both levels of the layout that is handed off end with SIGNOFF
PASS: the tile of R4 and R5 (28 items in R5) and the top with the core
reset hold of R6 (29 items). Also closed: the tile's views for the top
(LEF equal to its abstract, Liberty at SS, TT and FF checked against its
own timing, netlist); the hand-off files of both levels under a manifest
of checksums (`make handoff`), the hand-off timing at SS and FF (`make
timing-handoff`) and the chip integration guide (`doc/integration.rst`,
with the figures of the layouts handed off); static IR maps of both levels
with every tile at its own bump phase (`make ir-maps`, R6: 1.68% at most
against 3%, the top's part 1.83% at most against 2.0%, the tile's own
0.79% against 1.0%); and the own checks of the floorplan, the scan chains,
unknowns after reset, the SLVT share and the tile's IR drop in the eight
bump phases, which pass (R4, R5, R6).

Open: the design is not signed off as a whole, for two reasons. Two of
the top's own checks miss on R6's layout, each with its figure and cause
in `signoff/pending`: the clock hand-offs (ingress to tile 0 38.3 ps
and tile 6 to tile 7 26.3 ps apart, against 25 ps) and flat timing
across both levels (hold -2.4 ps at SS on one path from tile 4's outputs
into the top; +1.4 ps at FF). And the current flow has not run `make
signoff` from a clean checkout in one session: R6's top was built from
its clock tree stage on R5's tile and placement, and its steps after the
GDS were run by hand. The last `make signoff` from a clean checkout that
reached both levels' sign-off in one session is R1's, of the release flow
(commit `d1d2552`, 3 h 14 min); R4's and R5's stopped in the top's ECO
and fix stages.

Also open or weak: R6's record kept no mean clock arrival of the top,
which the chip must clock the array's neighbours to, so the integration
guide gives none for the layout handed off; timing the hand-off's files
gives the clock arrival at the SDCs' reference pins. The timing models of
the tile handed off were not compared with its own timing (`make
check-liberty` last ran in V2, on an earlier tile). One of the top's 17
bad-input cases is a listed miss, since `flat_timing_tile_reference`
failed on the design's own hold miss instead of its expected setup line
(R6). In test mode the core reset hold is bypassed, so a short core reset
there can still let a write land after it, and a pulse between two fabric
edges leaves a write waiting until a fabric reset (the specification's
core reset). The tile's hold at FF (+3.2 ps in R4) is thinner than the 4
to 6 ps by which flat timing read the tiles' paths worse in earlier runs.
The top's placement does not repeat from the same inputs, so its later
figures move from run to run (A26 and R1 differ from the placement on).
The ECO's repair sessions still load both corners, so their port budgets
count from one reference register, about 1.5 ps pessimistic for setup on
port paths (run V4). On this top the router's later passes take about 10
minutes each, so each ECO-style detailed route costs 30 to 40 minutes on
14 threads even when it converges, and a pin without an access point
(DRT-1231) starts the ECO's route again.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, verification, design review, chip integration |
| `rtl/` | tile (`rtl/tile`), top (`rtl/array`) and shared modules |
| `model/`, `tb/` | reference model and the two testbenches |
| `constraints/` | SDC for each level and mode, and the flow's own |
| `flow/` | Yosys and OpenROAD stage scripts and their settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and picture scripts |
| `tests/cases/` | bad inputs of the own checks |
| `runs/` | run table, run records, their history and layout pictures |

## Building

The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. The sign-off command `signoff` must be installed: it is the
project's sign-off, and only its SIGNOFF PASS counts as signed off.

    make signoff                        # both levels to GDS, sign-off and every own check
    make gds views                      # tile: synthesis to GDS and its views for the top
    make -j 3 place views DESIGN=pip_array   # top to placement, beside the tile's routing
    make final DESIGN=pip_array         # top's clock tree to final stage, on the routed tile's views
    make handoff DESIGN=pip_array       # both levels' hand-off files for the chip, with a manifest
    make timing-handoff DESIGN=pip_array   # hand-off timing at SS and FF, the tiles by their Liberty
    make ir-maps DESIGN=pip_array       # static IR maps of both levels, every tile at its bump phase
    make ci                             # what CI runs

Each stage writes `build/DESIGN/STAGE/STAGE.odb` and reruns only when the
content of its inputs changes. The tile's stages are synthesis, floorplan,
grid, global placement, placement, clock tree, global route, detailed
route, ECO and final; the top's add a fix stage after its ECO, which
mends the hold endpoints and supply shorts that the ECO leaves. The top's
stages up to placement take the tile's abstract and timing models from
its clock tree stage, so a make of the top with `-j` routes the tile
beside them, and its clock tree stage and later ones take the routed
tile's views, so that the top's tree and hold repair see the tile's
routed timing. The routed tile's LEF must equal the abstract in every pin and
obstruction: `make views` compares them (`scripts/abstract_diff.py`) and
fails on any difference.

The tile's flow runs on 8 threads and the top's on 7 up to placement
(`THREADS`, part of every stage fingerprint), so that both fit the
machine's 15 cores side by side; the top's stages from the clock tree to
the final stage wait for the tile and run alone on 14 (`LATE_THREADS`).
`make signoff` (`scripts/signoff.sh`) builds both levels that way, then
runs the tile's sign-off and the top's after it, and the own checks of
both levels beside them, and
writes every step's and stage's time to `build/signoff_steps/times.rst`.
From a clean checkout it took 3 h 14 min (run R1); R2's routing of both
levels took 1 h 32 min, with the tile's route at 48 minutes, R4's
1 h 53 min (tile 63 minutes, top 89) with trials and a CI run beside it,
and R5's 3 h 9 min (tile 118 minutes, top 152). R6's top, from its
clock tree stage to its layout on 14 threads, took 4 h 3 min: detailed
route 99 minutes, ECO 88 (its router started twice) and fix stage 35. The tile's stages
repeat exactly at their thread count (R1 printed T8's figures); the
top's placement does not, so a top run can differ from the last one
from its placement on.

`.ci/run` is the test command: the flow through global placement with
the early sign-off on four threads, and the function runs beside it on
two, in about 12 minutes on this machine.

The own checks are `make check`, `check-scan-shift`, `check-xprop`,
`check-slvt`, `check-flat-timing`, `check-clock-skew`, `check-ir-phases`
and `check-liberty` (the tile's), each with `DESIGN=pip_array` for the top
where it applies, and each has a `-cases` twin that runs it on the bad
inputs in `tests/cases/`. The flat checks time the top with each tile's
own netlist and parasitics, and count the port budgets from the same
register as sign-off. `make check-handoff` checks the hand-off folder
against its manifest of sizes and SHA-256 checksums.

`make pictures` redraws the layout pictures in `runs/pictures/`
(`PICTURE_STAGE=final` for the routed ones). The history of the runs
before the release is in `runs/history.rst`.
