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

The routed tile (run T8), 75.600 um by 119.880 um, with its registers
coloured by unit: the sixteen context words run from the input registers
on the west edge to the output registers on the east edge, the crossbar,
ALUs and merge form the central column, the instruction register lies
along the north edge and the key and response registers along the south
edge.

<img src="runs/pictures/pip_array_final.png" alt="Routed top, registers coloured by unit" width="600">

The routed top (run A26), 655.020 um by 139.860 um: the eight tiles as
outlines, the top's registers coloured by unit in the bands over and under
the tiles and in the west and east zones; the orange columns over and
under tile 7 and in the east zone are the egress delay registers. The
placed array of run A1 is in `runs/pictures/pip_array_place.png`.

<img src="runs/pictures/pip_array_ir_tile7_vss_a26.png" alt="Static VSS drop over tile 7, the worst of the IR maps" width="200">

The worst of the static IR maps (run I2): VSS drop over tile 7 at its bump
phase, 1.25 times the workload, on A26 with T8's tile; the dots are the
rail's bumps, and the scale runs to the 3% limit (21 mV).

## Status

Both levels end with SIGNOFF PASS from the `signoff` command on the
databases of runs T8 (tile) and A26 (top), built by `make` from an empty
build folder, commits `864507f` and `a17fc01`: the tile with 27 items
passed (setup +16.7 ps, hold +11.2 ps), the top with 29 (setup +5.8 ps,
hold +1.8 ps, static IR drop 1.18% on VDD and 1.38% on VSS against 1.6%,
DRC clean in the 185 of 924 windows that the deck ran on). The static
IR maps of both levels at 1.25 times the workload pass in every tile's
bump phase, 1.76% at worst against 3% (run I2, `runs/i2-ir-maps-a26.rst`),
and the hand-off files, the tile's Liberty check and the hand-off timing
ran on these databases (run V2). A26's ECO
stage gave the hold misses that no flavour turn could mend delay cells,
split two clock leaf nets whose far registers were over the slew limit,
and routed the changed nets again with the router's last violations;
its last part was run by hand on A26's ECO database with the committed
script (`runs/a26-top-eco-route.rst`). T8 repairs slews before routing
with a 40% margin, so the tile's ECO routes nothing and takes two minutes
(`runs/t8-tile-slew-margin.rst`).

The design is not yet signed off as a whole, and release 1.0 is not
declared: `make signoff` has not been run from a clean checkout in one
go, and the project's own checks miss on these items (each in
`signoff/pending`): two clock hand-offs (ingress to tile 0 53.3 ps apart
and tile 0 to tile 1 27.3 ps, against 25), flat timing across both
levels (setup -9.8 ps at SS at an engine response input, hold -1.2 ps at
SS on a boundary path), five context output pins not level with their
egress rows in the floorplan check, and the tile's
utilization (56.1% against 54%) and aspect (1.586 against 1.6).

The history before runs T8 and A26 follows. The tile is routed,
repaired by an ECO that buffers and reroutes its last slew misses, and
streamed to GDS at its final outline, and its full `signoff` run (T6)
ends with SIGNOFF PASS. The top's last full run is A12, on the tile of
T5; its `signoff` run ends with SIGNOFF FAIL: equivalence, gate-level
simulation, power, electrical, parasitics, placement, grid and structure
pass; slack is open on 9 setup endpoints (-12.6 ps at SS, engine response
inputs behind hold cells) and on hold at the egress registers (1,585
endpoints at FF, worst -73.8 ps, on the tile views of that time); routing
and LVS on five shorts in one spot over tile 7 (seven router violations);
IR on 3.78% and 6.55% against 1.6%, under tile 7; and the items below.
Crossings and DRC (clean in the 185 of 924 windows that the deck ran on)
passed every item and failed only on their stale pending rows, which are
gone. Every open item is listed in `signoff/pending`. Since then the
top has been routed once more, on the tile of T7 (its abstract up to
detailed routing, its routed views from the ECO stage on): run A24, below.

The tile's Liberty views, which the top's ECO and later stages and its
sign-off read, were written without the tile's extracted parasitics
until run V1: at SS the clock pin's insertion read 34 to 46 ps short and
the clock to output up to 142 ps short of the tile's own timing. The
views now read them, and `make check-liberty` passes at SS, TT and FF.
Sign-off's timing of A12's top on the mended views (a scratch run)
counts 1,187 hold misses at FF against 1,585, and tile 7's outputs into
the egress miss by 12.9 ps at most, not 63.8; the largest class is now
the scan chain through the egress (run V1).

Run A13 took the top to global route with the egress clock gates copied
into the bands, clock gate enables from input ports on buffers of their
own, and the egress in the hold repair. With the egress in it, the
repair's cells pushed the east zone's cells up to 30 um along it and
global routing did not end; without it (A13b, A13c) the route converged
with more overflow than A12's at the band corners, so detailed routing
was not started; with the new grid's band straps as well (trial A14) the
first global route read 80 against A12's 28. On T6's tile, trials A15
to A18 took the top to global route again: feeding tile 7's response data to the north band over the tile moved
overflow from the north corner to the south one (160 in all); without
the band copies the first route read 71, and the copies turned out to
take most of the egress scan hold misses before repair (498 to 62 at
FF); stitching every share of the chains clock gate by clock gate left
10, and with the egress scan inputs in the repair hold at FF ended at
-13.0 ps (-158.8 ps in all, against A15's -21,998 ps, A17), but the
grouped runs crossed the band corners again, and the route after the
repair overflowed 214 there, as much as A15's; grouping the zones only
(A18) gave the lightest first route (53), but padding the bands' scan
paths took the route after the repair to 516. The flow keeps A17's
chains, and A17 went on to detailed routing after its record. The ECO stage now reads the parasitics before the port
budgets, and on A12's routed database read setup -12.8 ps as the final
stage and sign-off did (it had read +15.3 ps); turning delay cells into
slower flavours balanced the clock branches from 433.8-515.9 ps to
465.7-517.9 ps there and took setup to +1.8 ps. The flat timing check
now times the registers behind clock gates in shift mode and reads the
same egress hold misses as sign-off (F1).

On a fresh build folder the tile rebuilt by `make` (run T7) printed
the same figures as T5 and T6 at every stage, and its `signoff` run ends
with SIGNOFF PASS, 27 items passed, with the same figures as T6's. Its
detailed route took 2 h 50 min and its ECO's reroute of 19 nets about
1 h 47 min on eight threads: together they, not the top, set the length
of `make signoff`. The top in the flow's own order, on that tile's
abstract (A21), overflowed 131 at its first global route and 271 after
the hold repair, at the band corners beside the east zone, so its
detailed route was stopped. Turning input port buffers into delay cells
where their paths miss hold (A22, kept) took the top's hold cells from
6,739 to 4,997 and the overflow after the repair to 254. Three trials
to clear the corners made them worse and are reverted: copies of tile
7's response registers in the north band (A19, 468 at the first route),
band slots between the M7 pairs (A20, 345) and band slots one pitch
further west (A23, 283); the overflow follows the band slots
(`runs/a19-top-corner-trials.rst`). Every gcell over capacity was a
horizontal one inside the slots, which stood at 75 to 88% of their area
beside a band at 1 to 3%. With each band column on every second row, in
columns 12 um apart (A24, kept), the global route overflows nowhere,
before or after the hold repair, with setup at -8.2 ps and hold at -3.5
ps after it and 4,325 hold cells. A24's detailed route (2 h 23 min on
seven threads, 20 passes) left two shorts to VDD on M3 in the bands
beside the east zone, against A12's seven violations, and its ECO and
final stages read setup +7.7 ps at SS and hold -16.5 ps at FF at engine
response inputs of tiles 7 and 6. Its `signoff` run ends with SIGNOFF
FAIL, not signed off: 23 checks pass, IR drop among them (1.16% on VDD
and 1.37% on VSS against 1.6%), and the port registers' skew; open are
hold at 89 endpoints at FF (-15.4 ps, input ports into tile 7's and 6's
response and the instruction registers), 7 clock pins at 63.5 ps of
slew at TT against 60, and the two shorts in routing and LVS
(`runs/a24-top-band-rows.rst`).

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
| Top cells | about 15,000 of its own | 13,391 synthesized, 18,028 placed; 26,847 routed, 7,439 of them hold cells (A12); 23,870 at global route, 4,325 of them hold cells (A24) | A5, A12, A24 |
| Core clock, tile setup at SS | 889 ps | +16.7 ps (sign-off); T6 +13.3 | T8, `864507f` |
| Tile hold | no violation | +11.2 ps at the worst corner (sign-off) | T8, `864507f` |
| Tile slew at SS | 320 ps | 275.4 ps at most, routed, extracted, with no buffering ECO (T6: 299.0 ps after one) | T8, `864507f` |
| Top setup at SS | 889 ps | +5.8 ps (sign-off); A24 +6.9 | A26, `a17fc01` |
| Tile insertion delay | 350 ps at most | 250.1 ps at SS (own check) | T5 |
| Tile clock skew | part of 100 ps | 36.0 ps at SS (own check) | T5 |
| Top hold | no violation | +1.8 ps at the worst corner, met at SS, TT and FF (sign-off); A24 -15.4 ps at 89 endpoints, A12 -73.8 ps at 1,585 | A26, `a17fc01` |
| Top insertion | 595 ps at most; the trunk's share 310 ps, derived from the routed tile | 548.8 ps at SS, routed, both levels; tile pins at 244.5 to 257.1 ps of insertion (own check) | A26, `a17fc01` |
| Array skew, hand-offs | 100 ps, 25 ps | 82.9 ps across the array; ingress to tile 0 53.3 ps and tile 0 to tile 1 27.3 ps apart (miss); tile 7 to the egress and the other tile hand-offs within 25; routed, both levels (own check); A12 101.8 ps | A26, `a17fc01` |
| Port registers against the mean clock arrival | 44.5 ps (5% of the period) | within at every corner (sign-off); A12: 46.2 to 52.1 ps (miss) | A26, A24, A12 |
| Tile utilization | 54% routed | 56.1% routed (miss), 0.9 points for the slew repair before routing; T6 55.2% | T8, `864507f` |
| Top global-route overflow | none | none at the first global route and after the hold repair, and the detailed route ends at 0 violations (A26, A24); before: 28 (A12), 53 to 516 in trials A14 to A23 | A26, A24 |
| SLVT share | 32% of cells at most | tile 7.7% routed, top 4.8% routed | T6, A12 |
| Region utilization | 60% at most after global placement | 59.9% at most, the east zone after placement; five context output pins not level with their egress rows (miss; own floorplan check) | A26, `a17fc01` |
| Tile DRC, LVS | clean | clean: DRC in the 36 of 96 windows that the deck ran on, LVS pass (sign-off) | T8, `864507f` |
| Top DRC, LVS | clean | clean: the router and the ECO's router end at 0 violations, DRC clean in the 185 of 924 windows that the deck ran on, LVS pass (sign-off); A24 two shorts | A26, `a17fc01` |
| Top flat timing, both levels | no violation | setup -9.8 ps at SS (engine response input), hold -1.2 ps at SS on a boundary path and -0.0 ps at FF, in func and shift (miss; own check); A12 -19.1 and -73.9 ps | A26, `a17fc01` |
| Top static IR drop | 1.6% at the workload | 1.18% on VDD, 1.38% on VSS (sign-off); A12 on the old grid 3.78% and 6.55% | A26, `a17fc01` |
| Static IR drop, both levels | 3% at 1.25 times the workload, 2.0% of it the top's and 1.0% the tile's own | 1.76% at most (tile 7, VSS), the top's part 1.17% and the tile's own 0.78% at most, the top's own cells 1.70% (north band, VSS); every tile at its own bump phase (`make ir-maps`); A12 as routed 9.66% | I2 (A26, T8), `2f480fb` |
| Coverage, lines and branches | 90% | 100% at both levels | `52dcb1a` |
| Mutants caught | 85% and 70% | 30/30 and 20/20 at both levels | `52dcb1a` |
| Static IR drop, tile in eight bump phases | 1.0% of the tile's own at 1.25 times the workload | 0.785% at most (VSS, every phase), measured with the M7 nodes held at the supply as the IR maps measure it; from the bumps 2.553% at most against 3.0% (own check); before, 1.057% with the nearest node's drop taken as the top's | I3 on T8, `d1d2552` |

Figures of run T5 come from the flow at commit `30ec74b`, those of run
T6 from the ECO stage of commit `c702d68` on T5's route, those of runs
A4 and A5 from the flow at commit `4e4187e`, those of the trial A6 from
commit `caaba7e`, and those of run A7 from the flow at commit `bc5805b`
with the ECO stage of commit `23a3eb1`, and those of run A12 from the
flow at commit `4f62942`, all on the views of the routed tile of T5.
Run T7 ran the flow of commit `1976a95` (the tile's files since; its sign-off run
was on commit `762deb0`), A24 that of `d3f1e70` (A25 the same with
columns 18 um apart), A21
that of `5637c72`, A22 `9fd0de7`, A20 `74d2faf`, A23 `e1ac05f` and A19
`cfcf8a0`. Run A13 and its trials ran the flow of commit `49ffa0a`, A13b and A13c
that of commit `814333e` (the egress left out of hold repair) and A13c
with the bands back at 78 and 94 bits, as committed since; the ECO trial on A12's database ran
the ECO stage of commit `7e628f9`. The
trials A8 to A11 ran the tree step of `23a3eb1`, and the hold trials H1
and H2 scripts on A8's tree. The trials A15 and A16 ran commit `363ab55`
(A16 without the band copies), A17 commit `04dc5a4` and A18 commit
`ca633a7`, on the tile of T6; V1 and I1 ran the scripts of commits
`19223d0` and `cc36aea` on the final databases of T6 and A12.
Runs T8 and A26 ran the flow of commit `864507f`, A26's ECO stage that
of `a17fc01` (its last part run by hand on the stage's database, see its
record), on a new machine about 2.5 times as fast as the earlier one.
The sizing parameter
`ALU_SLOTS` is 5: the first synthesis gave 23,583 cells at four slots,
26,072 at five and 28,617 at six (run T1).

### Closed and open

Closed: the specification, the interface and the review table; the RTL at
full size and its freeze; both benches with every run passing, 100% line
and branch coverage and no surviving mutant; constraints for both levels
and modes; the tile from RTL to GDS at its final outline, with an ECO
stage for the last violations, its views for the top (LEF, Liberty at SS,
TT and FF with its parasitics, checked against its own timing by `make
check-liberty`, and netlist) and a full sign-off run with SIGNOFF PASS
(T6); the top from RTL through placement, clock tree, global and detailed
routing, an ECO stage, GDS and its hand-off files (GDS, netlist, SPEF,
SDC of each mode at SS, TT and FF, gathered with the tile's under a
manifest of checksums by `make handoff`), with full sign-off runs (A7,
A12); hand-off timing of both levels at SS and FF (`make
timing-handoff`, V1) and the integration guide (`doc/integration.rst`); scan chains that end no stretch on a
synchronizer's first stage (crossings passes); the project's own checks
of the floorplan, the scan chains (shift simulation), unknown control
outputs after reset, the SLVT share, flat timing across both levels,
insertion and skew, and the tile's IR drop in the eight bump phases, each
seen to fail on a bad input and each run on the routed top; static IR
maps and a drop table of both levels for the hand-off (`make ir-maps`),
run on A12 only (I1); `make signoff`.

Open, each with its figure in `signoff/pending`: the clock hand-offs
from the ingress to tile 0 (53.3 ps apart) and from tile 0 to tile 1
(27.3 ps) against 25 ps; flat timing across both levels (setup -9.8 ps
and hold -1.2 ps at SS), where sign-off, with the tiles by their
Liberty, passes; five context output pins off their egress rows in the
floorplan check; the hand-off timing's 23 hold misses in shift at FF (-6.1 ps),
where sign-off passes shift, counting the input budgets from a reference
register 11.4 ps later (run V2); the tile's utilization (56.1%) and aspect
(1.586); and `make signoff` from a clean checkout in one session, which
T8's and A26's stage times (tile route 60 min, ECO 2 min; top route 60
min, ECO 37 min, sign-off runs 11 and 22 min on this machine) now put
at about three hours, but which has not been run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, chip integration |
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
    make -j 3 route views DESIGN=pip_array   # top to detailed routing, beside the tile's routing
    make final DESIGN=pip_array         # top's ECO and final stages, on the routed tile's views
    make handoff DESIGN=pip_array       # both levels' hand-off files for the chip, with a manifest
    make timing-handoff DESIGN=pip_array   # top's hand-off timing at SS and FF, the tiles by their Liberty
    make timing-handoff-tiles-ss DESIGN=pip_array   # the top flat, each tile's boundary paths at SS (and -ff)
    make signoff                        # both levels to GDS, sign-off and every own check
    make ci                             # what CI runs

The hand-off for the chip is built by `make handoff DESIGN=pip_array`. It
gathers the top's GDS, netlist and SPEF and its SDC of each mode at SS,
TT and FF, with the tile's GDS, LEF, netlist and Liberty at the three
corners, into `build/pip_array/handoff/`. The folder's `manifest` lists
every file with its size and SHA-256 checksum. `make check-handoff
DESIGN=pip_array` checks the folder against it and fails on a missing,
empty, changed or unlisted file, and `make check-handoff-cases` shows it
failing on the bad inputs in `tests/cases/`. `make handoff` alone gathers
the tile's part into `build/pip_tile/handoff/`. Each file is described in
the chip integration guide (Chip integration, Hand-off files). The tile's
part has been built from T6; the top's has been run only on a copy of
A12's final database, as a test of its scripts.

Each stage writes `build/DESIGN/STAGE/STAGE.odb` and reruns only when the
content of its inputs changes. The tile's stages are synthesis, floorplan,
grid, global placement, placement, clock tree, global route, detailed
route, ECO and final; its detailed route took about three hours on eight
threads (T5).

The top's stages up to detailed routing take the tile's abstract and
timing models, written from the tile's clock tree stage (`make abstract`),
and its ECO stage and later ones take the routed tile's views. A make of
the top with `-j` therefore routes the tile beside the top's own stages,
and the ECO stage waits for the routed tile. The routed tile's LEF must
equal the abstract in every pin and obstruction: the tile's `make views`
compares them (`scripts/abstract_diff.py`) and fails on any difference,
and `make check-abstract-cases` shows it failing on a pin moved by one
track. `FLOW_MACRO_STAGE=abstract`, set in the environment, keeps the top
on the abstract in its later stages too, as CI's early sign-off does.
The abstract's timing models estimate the tile's wires from its placement.
In T5's, the clock pin's insertion at SS is 229 ps against 234 ps in the
routed tile's Liberty with its parasitics (run V1), and its load 9.9 fF
against 2.4 fF, and the top's clock tree and hold repair see those
figures up to its ECO stage. The top has not yet been routed this way: run A3 went to global routing on the
abstract, and runs A4 to A12 took the routed tile's views in every stage.

The tile's flow runs on 8 threads and the top's on 7, each level's count
set with its settings (`THREADS`), so that both fit the machine's 15
cores side by side. The tile takes 8, the count of runs T5 and T6, so
that their stages stand as built. `THREADS` is part of every stage fingerprint. `make
signoff` (`scripts/signoff.sh`) builds both levels that way, runs the
tile's sign-off beside the top's last stages and the top's sign-off after
it, and the own checks of both levels beside them. It writes the start,
end and duration of every step and stage to
`build/signoff_steps/times.rst`, a table for the run record. It has not
yet been run from a clean checkout in one go. Its parts, each run on
eight threads, add up to about nine hours when run one after another: the
tile to GDS, views and sign-off about four hours and a half (T5); the top,
synthesis apart, 10 minutes from floorplan to placement, 14 for the clock
tree and 15 for global routing with its hold repair, 2 h 49 min of
detailed routing, five minutes for the ECO, final stage and GDS, two for
the hand-off files, 46 for its sign-off run, and 26 for the own checks run
side by side (A12). On this machine in run T7 the tile took 14 minutes
to its abstract, 2 h 50 min of detailed routing and about 1 h 47 min
for its ECO's reroute, and the top about 28 minutes from floorplan to its
global route's first route (A21). On the machine of runs T8 and A26,
about 2.5 times as fast, the tile took 6 minutes to its abstract, 3 for
its global route, 60 for detailed routing, 2 for the ECO (no routing
since T8) and 3 for the final stage and views; the top 9 minutes from
floorplan to the tree, 3 for its global route, 60 for detailed routing
and 37 for the ECO with its routing; the sign-off runs took 11 minutes
(tile) and 22 (top). Side by side as `make signoff` runs them, that is
about three hours, which has not yet been measured in one run.

`.ci/run` is the test command. Its steps run side by side on six cores:
the flow and the early sign-off runs on four threads, one make at a time
on each build folder, and the function runs beside them on two. On a
clean clone of commit `3c38893` with an empty HOME it passed its six
steps in 22 min 27 s, beside a detailed route on seven threads; the
seventh step, the hand-off manifest's bad inputs, came after it and
takes under a second. On commit `7b806af` it had taken 32 min 54 s,
while other runs kept the machine loaded (load average 12 to 18 on its
15 cores). The flow's steps ran for all of it, 12 min 46 s of them in
the tile's global placement, and the function runs for 25 minutes beside
them. Run one after another, on eight threads for the flow and six for
the function runs, the same steps but the abstract case had taken about
half an hour (26 to 33 minutes).

The own checks are `make check`, `check-scan-shift`, `check-xprop`,
`check-slvt`, `check-flat-timing`, `check-clock-skew`,
`check-ir-phases` and `check-liberty` (the tile's), each with
`DESIGN=pip_array` for the top where it applies, and each has a `-cases`
twin that runs it on the bad inputs in `tests/cases/`. `check-liberty`
compares the tile's Liberty at SS, TT and FF with the tile's own timing
on its final database and parasitics. `FLAT_TOP=pip_tile` times the
tile alone in the flat checks.

`make timing-handoff` writes a level's hand-off timing from its final
database and SPEF, at SS and FF in both modes, one corner and mode a
session: the worst setup and hold of every path group with its failing
endpoints, the five worst paths of each group, and the paths from the
level's inputs and to its outputs, with a summary table in
`build/DESIGN/timing_handoff/summary.txt`. The top takes its tiles by
their Liberty there. `make timing-handoff-tiles-ss DESIGN=pip_array`
(and `-ff`) times the top flat, each tile with its own netlist and SPEF,
for the paths through every tile instance's ports (`tiles_ss.txt`).

`make pictures` redraws the pictures in `runs/pictures/`
(`PICTURE_STAGE=final` for the routed one). `make ir-estimate
DESIGN=pip_array` estimates the top's static drop from its bumps on a
database with its sign-off power report, and with `ESTIMATE_GRID=1` on
this flow's grid laid afresh over it; it judges nothing. `make ir-maps
DESIGN=pip_array` draws the static drop of both levels at 1.25 times the
workload, each rail over each tile at its own bump phase and over the
whole top, and writes a table of each tile's worst drop, split into the
top's part and the tile's own; it fails where a drop is over 3%, the
top's part over 2.0% or the tile's own over 1.0% (run I1).
`make ir-maps-cases` shows it failing on two bad inputs.
