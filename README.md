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

<img src="runs/pictures/pip_array_final.png" alt="Routed top, registers coloured by unit" width="480">

The routed top of the release (run R1b), 655.020 um by 139.860 um: the
eight tiles as outlines, the top's registers coloured by unit in the bands
over and under the tiles and in the west and east zones; the orange
columns over and under tile 7 and in the east zone are the egress delay
registers. The routed tile of the release (75.600 um by 119.880 um) is in
`runs/pictures/pip_tile_final.png`, and the tile of the current flow
(75.168 um by 120.420 um, run R4, signed off) in
`runs/pictures/pip_tile_final_r4.png`. The top of the current flow, with
the core reset hold (run R6), is below.

<img src="runs/pictures/pip_array_final_r6.png" alt="Routed top of run R6, registers coloured by unit" width="480">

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

Both levels are signed off by `signoff`. The design is not signed off as
a whole, since the project's own checks miss on these items, each
listed with its cause in `signoff/pending`:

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

The flow has changed since the release, and its one full run so far, R2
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
44.45), so the tile of the current flow is not signed off. The top's ECO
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
  fixed in the following commit and has not run on a full build; the
  top of the current flow is not signed off, and its sign-off, hand-offs,
  flat timing and IR maps were not reached.

The targets table shows the current flow's figures where a later run
measured them: the tile's rows from R4 and R5, and the top's from R6,
with the core reset hold; the other rows stay Release 1.0's, from R1
and R1b.

## Core reset hold (run R5)

A core reset pulse shorter than about two `fab_clk` cycles, falling just
after a tile write's address phase, let the write land after the reset
although its transfer ended with ERROR: the fabric side raised the request
before its synchronizer passed the core reset flag, and the core side,
already out of its short reset, took it. Since commit `f0b4e4f` the
configuration pipeline stays in reset until a core reset hold, released two
`fab_clk` edges after the flag, has passed a `core_clk` reset synchronizer
of its own. The array bench's run `short_core_reset` sweeps pulses of 0.2
to 5 ns falling 0 to 6 ns after the address edge: without the hold the
write landed at 54 of 132 points, with it at none, and its test mode phase
catches the one mutant that the first mutation run left. Test mode
bypasses the hold, so there a short core reset can still let a write land;
the specification says so.

R5 (`runs/r5-core-reset-hold.rst`) is `make signoff` from a clean checkout
of `831760f`, with the checkout moved to `8767bc0` (bench and documents
only) before its sign-off steps. The tile repeats R4's figures and ends
with SIGNOFF PASS (28 items) and its own checks passing. The top routed
to 8 violations, and its ECO legalized 1,604 new and moved cells at 2 um.
Its detailed route ran on when the session ended, and was run again in
the next from the stage's own checkpoint: it took 2 h 9 min, as long as
the route stage, and left 24 violations (21 shorts to a supply), setup
-114.4 ps at SS on the egress clock gates' enables, whose feed it laid
again at nearly three times its resistance, and hold -13.9 ps at FF into
the egress. The fix stage first stopped on an escaped net name in the
router's report (mended in `84df066`, with the ECO's own reading of it).
Its detailed route, with thousands of violations after its first pass as in the ECO, had come down to 884 violations
after ten passes (1 h 41 min) and was stopped, not converging and with
the session ending. So the top with the hold is not signed off, and its
sign-off, own checks and IR maps were not reached.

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
at FF, and the top's sign-off ended SIGNOFF PASS (29 items; setup +7.3 ps at
SS, hold +2.9 ps), its figures recorded in `runs/signoff.csv`. The own checks pass
the floorplan, scan shift in all 16 chains, unknowns after reset and the
SLVT share (4.8%), and fail two of them: flat timing across both levels
reads hold -2.4 ps at SS on one path from tile 4's outputs into the top
(+1.4 ps at FF), and two clock hand-offs are over 25 ps apart (ingress to
tile 0 38.3 ps, tile 6 to tile 7 26.3 ps). Of the top's 17 bad-input
cases, 16 failed as expected; `flat_timing_tile_reference` failed on
the design's own hold miss instead of its expected setup line, a listed
miss.

## Targets

Each figure names the run that measured it; the release's runs are R1 and
R1b (`runs/r1-release.rst`), and the earlier runs are in `runs/index.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 packet per cycle | 1.0 (sign-off's bench) | R1 |
| Tile latency | 6 cycles at most | 5 | R1 |
| Array latency | 52 cycles at most | 45 | R1 |
| Coverage, lines and branches | 90% | 100% at both levels | R1 |
| Mutants caught | 85% and 70% | 100% at both levels | R1 |
| Tile cells | about 26,000 | 26,056 synthesized, 31,259 placed with taps | R1 |
| Top cells | about 15,000 of its own | 13,407 synthesized (R6); R1b 13,391 synthesized, 24,715 placed and routed | R6, R1b |
| Core clock, tile setup at SS | 889 ps | +9.9 ps (sign-off); R1 +16.7 ps | R4, R5 |
| Tile hold | no violation | +3.2 ps at FF, the worst corner (sign-off); R1 +11.2 ps | R4, R5 |
| Tile slew at SS | 320 ps | met (sign-off); 275.4 ps at most on T8's database, which R1 repeats | R1, T8 |
| Tile insertion and skew | 350 ps; part of 100 ps | mean arrival 226.5 ps at SS (final stage), skew 38.9 ps, port skew 21.2 ps (sign-off); R1 227.1 ps, 34.8 ps | R4, R5 |
| Tile utilization | 54% routed | 53.97% on the 1.6 outline (final stage; sign-off cell area 4,621.8 um2); R2 56.4%, R1 56.1% | R4, R5 |
| Tile aspect | 1.6 | die 1.602 (75.168 um by 120.420 um); R1's die 1.586 | R2 |
| Tile DRC, LVS | clean | clean: the router ends at 0 violations, DRC in the windows that the deck ran on, LVS (sign-off) | R1 |
| Top setup at SS | 889 ps | +7.3 ps (sign-off); R1b +4.5 ps | R6 |
| Top hold | no violation | +2.9 ps (sign-off); R1b +0.23 ps | R6 |
| Top insertion | 595 ps at most | 512.1 ps at SS, both levels (own check); R1 549.6 ps | R6 |
| Array skew | 100 ps | 70.7 ps at SS, both levels (own check); R1 82.4 ps | R6 |
| Clock hand-offs | 25 ps | ingress to tile 0 38.3 ps, tile 6 to 7 26.3 ps apart (miss; own check); the other seven within 25; R1 four over 25 (ingress to tile 0 52.4 ps) | R6 |
| Port registers against the mean clock arrival | 44.5 ps (5% of the period) | 43.7 ps at SS (sign-off); R1 35.3 ps | R6 |
| Top global-route overflow, router | none | none at the global route; the detailed route leaves 3 violations, the ECO's router 0, the fix stage's router 0 | R6 |
| Top DRC, LVS | clean | clean: the fix stage's router ends at 0 violations, DRC (258 rules) and LVS pass (sign-off) | R6 |
| Region utilization | 60% at most after global placement | 59.5% at most, the east zone after placement (own floorplan check, on R5's placement); R2 58.6% | R6 |
| Context output pins | level with their egress rows | every pin level with its register's row (own floorplan check); R1b 5 pins a row off | R2 |
| Flat timing, both levels | no violation | setup +7.3 ps at SS; hold -2.4 ps at SS in func and shift, from tile 4's outputs into the top (miss; own check), +1.4 ps at FF; R1b -1.7 ps at SS and -3.3 ps at FF | R6 |
| SLVT share | 32% of cells at most | tile 7.8% (R1), top 4.8% (R6) | R1, R6 |
| Top static IR drop | 1.6% at the workload | 1.49% at worst, VSS (sign-off); R1b 1.38% | R6 |
| Static IR drop, both levels | 3% at 1.25 times the workload, 2.0% of it the top's and 1.0% the tile's own | 1.756% at most (tile 7, VSS), the top's part 1.17% and the tile's own 0.785% at most; every tile at its own bump phase (`make ir-maps`) | R1 |
| Static IR drop, tile in eight bump phases | 1.0% of the tile's own at 1.25 times the workload | 0.785% at most; 2.553% from the bumps against 3.0% (own check) | R1 |

<img src="runs/pictures/pip_array_ir_tile7_vss_r1.png" alt="Static VSS drop over tile 7, the worst of the IR maps" width="200">

The worst of the static IR maps of the release: VSS drop over tile 7 at
its bump phase, 1.25 times the workload (run R1); the dots are the
rail's bumps, and the scale runs to the 3% limit (21 mV).

## Closed and open

Closed: the specification, the interface and the review table; the RTL at
full size and its freeze (`ALU_SLOTS = 5`), with the core reset hold added
after it; both benches with every run passing, 100% line and branch
coverage and no surviving mutant;
constraints for both levels and modes; both levels from RTL to GDS by
`make`, with ECO stages for the last violations, and SIGNOFF PASS at
both (R1, R1b; with the core reset hold, R5's tile and R6's top); the tile's views for the top (LEF equal to its abstract,
Liberty at SS, TT and FF checked against its own timing, netlist); the
hand-off files of both levels under a manifest of checksums (`make
handoff`), the hand-off timing at SS and FF (`make timing-handoff`) and
the chip integration guide (`doc/integration.rst`); static IR maps of
both levels with every tile at its own bump phase (`make ir-maps`,
1.76% at most against 3%); the own checks of the scan chains, unknowns
after reset, the SLVT share and the tile's IR drop in the eight bump
phases, which pass; `make signoff` from a clean checkout in one session
(3 h 14 min).

Open, each with its figure and cause in `signoff/pending`: the clock
hand-offs (two over 25 ps in R6: ingress to tile 0 38.3 ps, tile 6 to
tile 7 26.3 ps) and flat timing across both levels (hold -2.4 ps at SS
on one path from tile 4's outputs into the top in R6; +1.4 ps at FF).
R2 closed the floorplan check's context pins and the tile's aspect, R4
the tile's utilization, clock slew and port skew, with the tile signed
off (R5 repeats it), and R6 took the top with the core reset hold
through its ECO, fix and final stages to SIGNOFF PASS. R6's top was
built on R5's placement and tile, not from a clean checkout in one
`make signoff`. Its IR maps (`make ir-maps`) pass (the tile with the
least margin keeps 1.32% of the 3%), but the IR map rows of the targets
table are still R1's. In test mode the core reset hold is bypassed,
so a short core reset there can still let a write land after it, and a
pulse between two fabric edges leaves a write waiting until a fabric
reset (the specification's core reset). The tile's hold at FF (+3.2 ps in R4) is
thinner than the 4 to 6 ps by which flat timing read the tiles' paths
worse in earlier runs. The top's placement does not repeat from the same inputs,
so its later figures move from run to run (A26 and R1 differ from the
placement on). The ECO's repair sessions still load both corners, so
their port budgets count from one reference register, about 1.5 ps
pessimistic for setup on port paths (run V4). On this top the router's
later passes take about 10 minutes each, so each ECO-style detailed
route costs 30 to 40 minutes on 14 threads even when it converges, and
a pin without an access point (DRT-1231) starts the ECO's route again.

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
