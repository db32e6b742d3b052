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

![Placed array, registers coloured by unit](runs/pictures/pip_array_place.png)

The placed array (run A1), 639.0 um by 130.1 um: eight tiles (grey frames)
in one row, the ingress register in the west zone, instruction retiming in
the north band, engine retiming in the south band, and the egress delay and
merge in the east zone and the bands over and under tile 7 (orange and
red). Logic is light grey. The placed tile, coloured the same way, is in
`runs/pictures/pip_tile_place.png`.

## Status

Not signed off. Both levels are synthesized and placed at full size on
their floorplans. The tile is routed and streamed to GDS, and its first full
`signoff` run failed on the items in `runs/t4-tile-first-route.rst`, whose
fixes are committed. The top is not routed: its global-route estimate
overflows at the east end (runs A1 and A2). Every open item is listed in
`signoff/pending`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1 packet per cycle | 1.0 | array bench, workload; `52dcb1a` |
| Tile latency | 6 cycles at most | 5 | tile bench, workload; `52dcb1a` |
| Array latency | 52 cycles at most | 45 | array bench, workload; `52dcb1a` |
| Tile cells | about 26,000 | 26,056 synthesized, 29,607 routed | T4, `5525b9a` |
| Top cells | about 15,000 of its own | 13,383 synthesized, 18,058 placed | A2, `52dcb1a` |
| Core clock, tile setup at SS | 889 ps | +3.2 ps routed, extracted | T4 |
| Tile hold at FF | no violation | +4.8 ps routed, extracted | T4 |
| Top setup at SS | 889 ps | +9.3 ps at placement | A2, `52dcb1a` |
| Tile insertion delay | 350 ps at most | 242 ps at SS | T4 |
| Tile clock skew | part of 100 ps | 50.5 ps at SS | T4 |
| Top insertion, array skew | 595 ps, 100 ps | top clock tree not built | |
| SLVT share | 32% of cells at most | tile 8.4% routed, top 0.1% placed | T4, A1 |
| Tile utilization | 54% routed | 56.8% routed (miss) | T4 |
| Tile outline | height 1.6 times width | core 71.442 x 114.480 um (1.602), die 73.602 x 116.640 um (1.585); next outline from the measured growth, core 73.440 x 117.720 um | T4; floorplan at `HEAD` |
| Top regions | 10 um wide at most | zones 9.99 um, channels 4.32 um, bands 6.75 um | A1 |
| Region utilization | 60% at most | 55.0% at most | A2 |
| Tile DRC, LVS | clean | clean | T4 |
| Coverage, lines and branches | 90% | 100% at both levels | `52dcb1a` |
| Mutants caught | 85% and 70% | 30/30 and 20/20 at both levels | `52dcb1a` |
| Static IR drop | 0.8% tile, 1.6% top | not measured | |

The sizing parameter `ALU_SLOTS` is 5: the first synthesis gave 23,583 cells
at four slots, 26,072 at five and 28,617 at six (run T1).

### Closed and open

Closed: the specification, the interface and the review table; the RTL at
full size; both benches with every run passing, 100% line and branch
coverage and no surviving mutant; constraints for both levels and modes;
the flow through placement at both levels; a routed tile that is clean in
DRC and LVS; the project's own checks of the floorplan, the scan chains
(shift simulation), unknown control outputs after reset and the SLVT share,
each seen to fail on a bad input.

Open: routing of the top, which first needs an egress placement without
the east-end overflow; the top's clock tree, balanced to the tiles'
boundary flops; the tile's routed utilization (56.8% against 54%); the
top on the routed tile's views; flat timing across both levels; static IR
drop in the eight bump phases; a `make signoff` that rebuilds and runs
everything; RTL freeze.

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

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. The
sign-off command `signoff` must be installed: it is the project's sign-off,
and only its SIGNOFF PASS counts as signed off.

    make place                    # tile: synthesis to placement
    make place DESIGN=pip_array   # top, on the tile's placed abstract
    make ci                       # what CI runs

Each stage writes `build/DESIGN/STAGE/STAGE.odb` and reruns only when the
content of its inputs changes. `.ci/run` is the test command; it takes about
20 minutes. `make final gds` takes the tile on through the clock tree,
routing and stream, and `make pictures` redraws the pictures in
`runs/pictures/`. The own checks are `make check`, `make check-scan-shift`,
`make check-xprop` and `make check-slvt`, each with `DESIGN=pip_array` for
the top, and each has a `-cases` twin that runs it on the bad inputs in
`tests/cases/`.
