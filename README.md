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

![Placed tile, registers coloured by stage](runs/pictures/pip_tile_place.png)

The placed tile (run T3), 73.6 um by 116.6 um. Registers are coloured by the
unit they feed: input register (blue, west edge), operand registers (red),
execute (purple), the merge's inputs (orange), output register (green, east
edge), branch table (brown), constants and configuration port (cyan), ALU
result registers (olive) and the key register (dark green, south edge).
Logic is grey.

## Status

Not signed off. Both levels are synthesized and placed at full size on their
floorplans, and the functional checks of `signoff` pass at both levels. Clock
trees, routing, GDS and the full sign-off run are not done yet. Every miss is
listed in `signoff/pending`.

Figures are from commit `df99fad` (tile, run T3 in `runs/index.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1 packet per cycle | 1.0 | array bench, workload |
| Tile latency | 6 cycles at most | 5 | tile bench, workload |
| Array latency | 52 cycles at most | 45 | array bench, workload |
| Tile cells | about 26,000 | 26,072 synthesized, 26,595 placed | T1, T3 |
| Top cells | about 15,000 | | |
| Core clock, setup at SS | 889 ps | +25.2 ps at tile placement | T3 |
| SLVT share | 32% of cells at most | 6.8% (tile, placed) | T3 |
| Tile utilization | 54% routed | 52% placed | T3 |
| Tile outline | height 1.6 times width | core 71.442 x 114.480 um | T3 |
| Coverage, lines and branches | 90% | 100% at both levels | `signoff --only coverage` |
| Mutants caught | 85% and 70% | tile 30/30 and 19/20, array 30/30 and 20/20 | `signoff --only mutants` |
| Insertion delay, skew | 595 ps, 350 ps, 100 ps | not built yet | |
| Static IR drop | 0.8% tile, 1.6% top | not built yet | |
| Hold at FF | no violation | not built yet | |

The sizing parameter `ALU_SLOTS` is 5: the first synthesis gave 23,583 cells at
four slots, 26,072 at five and 28,617 at six (run T1).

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
content of its inputs changes. `.ci/run` is the test command.
