==============================================================
I1: static IR maps of both levels, developed on A12's database
==============================================================

The array goes to chip integration with a static drop map of each rail
at 1.25 times the workload's power, over each of the eight tiles at its
own bump phase and over the whole top, and with a table of each tile's
worst drop. ``make ir-maps DESIGN=pip_array`` (commit ``cc36aea``)
writes both from the routed top, its sign-off power report and the
tile's final database. No top has been routed with the current grid yet,
so the target was developed and run on run A12's final database, once as
it was routed (A12's grid and bump map) and once with the current flow's
grid laid afresh on A12's placement and fed from the bump map of the
specification (Packet instruction stage array, Power, Bumps). All
figures below are development figures on A12, not the hand-off: the
final top run has not been made. The tile is T6's final database. Two
threads, one session at a time.

How the drop is found
---------------------

The top's database holds each tile as a block with its M6 supply pins
only. A flat analysis of both levels would need the eight tiles' grids
and their 169,672 instances each laid into it, about 1.8 million
instances with the top's own, where the tile's own analysis takes 1.5
minutes on two threads. The analysis is therefore split at the nodes where an M7
strap of the top crosses an M6 pin of a tile of its rail, 154 a rail
over each tile:

1. The tile's own analysis: the tile's final database with the top's M7
   straps over it, where the top's database has them, and the vias down
   to its M6 pins (cut pitch 0.34 by 0.08 um), every node held at the
   supply, and every instance at 1.25 times its power from the workload
   table of the tile's IR check (``scripts/ir_power.tcl``, 32.40 mW at
   the workload for T6). It gives each cell's drop below the nodes (the
   tile's own part) and each node's current, from the via currents.
2. The top's analysis: the top's database with its cells at 1.25 times
   the sign-off power report, each tile's current drawn at its nodes by
   an instance with a pin on M7 over each node, fed at the bump map's
   points on M9, with M8 and M9 at 0.4 ohm a square. It gives the drop of each
   of the top's cells and of each node (the top's part).
3. A tile cell's drop is its own part plus the top's drop at the four
   nodes around it, taken bilinearly.

The solver takes one source voltage for all sources of a rail
(PSM-0080), so the tile cannot be fed at the top's node voltages; the
grid is linear, so the sum in step 3 stands for that feed. At the worst
cell of each tile and rail the four nodes around it differ by 0.14 to
1.09 mV, which bounds what the interpolation can be off by. The node
currents are those of the tile with all its nodes at the supply. The
top's drop at a tile's nodes spans 3.8 to 7.8 mV, and the current that
this pushes through the tile's own grid from one node to another is left
out.

The top's M7 pairs stand at an eighth of the tile pitch, so every tile
has the same straps over it and one tile analysis serves all eight; each
tile's bump phase enters through the top's drop at its nodes. The solver
turns an instance's power into current at the supply voltage on either
rail (a 1 mW load on VSS drew 1.43 mA), so each node's load is given
its current times 0.7 V as its power.

The target fails where a tile cell's drop is over 3%, the top's drop at
a tile's node over 2.0%, the tile's own part over 1.0%, or a cell of the
top's own over 2.0%.

The tile is taken at its check's workload power, 32.40 mW, 17% above
its sign-off power (27.59 mW), so that the comparison below with the
check in eight phases sees the same load. The top's own cells take
A12's sign-off power report (24.30 mW). At 1.25 times, the die draws
354.4 mW.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Set
     - Command
     - Time
   * - A12, current grid
     - ``make ir-maps DESIGN=pip_array THREADS=2 MAPS_ODB=<copy of A12's final database> MAPS_POWER=<A12's sign-off power report> MAPS_GRID=1 MAPS_LABEL="A12, current grid"``
     - 11.1 min: the grid laid afresh and the bump map written 3.9, the tile 1.7, the top 4.6, the table and maps 1.0
   * - A12
     - the same without ``MAPS_GRID``, with ``MAPS_SOURCES`` set to A12's own bump map (``git show 4f62942:signoff/pip_array.bumps.toml``) and ``BUMP_OFFSET="37.77 25"``
     - 6.1 min: the tile 1.5, the top 3.1, the table and maps 1.4
   * - A12, current grid, the map at x 8.0, y 31.86 um
     - ``MAPS_ODB`` set to the first set's database with the grid laid afresh, ``BUMP_OFFSET="8.0 31.86"``
     - 7.9 min
   * - Bad inputs
     - ``make ir-maps-cases DESIGN=pip_array`` on the first set
     - 4.8 min

``THREADS=2`` is set on make's command line: ``ir-maps`` has no stage
fingerprint and no prerequisite, so the top is not rebuilt. Each target
writes ``ir_maps.rst`` and ``ir_maps.tsv`` (the table), the maps under
``maps/`` (``tileN_VDD.png``, ``tileN_VSS.png``, ``top_VDD.png`` and
``top_VSS.png``) and its log in ``build/pip_array/ir_maps`` by default.
The specification's map does not land on A12's own grid: its pads, at
x 27.51 um and every 50 um, cover no M9 strap of A12, whose straps of
either rail stand 25 um apart at x 12.77 and 37.77 um and every 50 um.
The set on A12 as routed is therefore fed from A12's own map (rows of
one rail), as its sign-off was, and its bump phase is that of A12's
south-west bump.

Current grid on A12's placement
-------------------------------

The bump map of the specification, centred on the die, at 1.25 times the
workload. Drops are in % of 0.7 V, mV in parentheses; the top's part is
its drop at the nodes around the worst cell and the tile's part the rest.
Places are in um in the top; the bump phase is the south-west bump's
offset from the tile's origin modulo 50 um.

.. list-table::
   :header-rows: 1

   * - Tile
     - Bump phase x, y (um)
     - VDD drop, top + tile
     - VDD place
     - VSS drop, top + tile
     - VSS place
     - Margin to 3%
   * - 0
     - 17.53, 9.95
     - 1.55% (10.8), 0.83 + 0.72
     - 12.6, 58.9
     - 1.62% (11.3), 0.84 + 0.78
     - 84.3, 62.4
     - +1.38%
   * - 1
     - 37.61, 9.95
     - 1.42% (9.9), 0.70 + 0.72
     - 93.2, 53.5
     - 1.49% (10.4), 0.71 + 0.78
     - 164.2, 62.4
     - +1.51%
   * - 2
     - 7.69, 9.95
     - 1.48% (10.4), 0.79 + 0.69
     - 244.1, 62.1
     - 1.40% (9.8), 0.73 + 0.67
     - 244.1, 31.6
     - +1.52%
   * - 3
     - 27.77, 9.95
     - 1.55% (10.8), 0.86 + 0.69
     - 324.0, 62.1
     - 1.40% (9.8), 0.72 + 0.67
     - 324.0, 31.6
     - +1.45%
   * - 4
     - 47.85, 9.95
     - 1.55% (10.8), 0.82 + 0.72
     - 332.3, 58.9
     - 1.48% (10.3), 0.70 + 0.78
     - 403.9, 62.4
     - +1.45%
   * - 5
     - 17.93, 9.95
     - 1.54% (10.8), 0.81 + 0.72
     - 412.2, 58.9
     - 1.59% (11.1), 0.81 + 0.78
     - 483.9, 62.4
     - +1.41%
   * - 6
     - 38.01, 9.95
     - 1.42% (10.0), 0.70 + 0.72
     - 492.8, 53.5
     - 1.54% (10.8), 0.76 + 0.78
     - 563.8, 62.4
     - +1.46%
   * - 7
     - 8.09, 9.95
     - 1.71% (12.0), 1.02 + 0.69
     - 643.7, 62.1
     - 1.73% (12.1), 1.05 + 0.67
     - 643.7, 31.6
     - +1.27%

The worst of each part over each tile, against the specification's
shares (2.0% for the top, 1.0% for the tile):

.. list-table::
   :header-rows: 1

   * - Tile
     - VDD top's part
     - VDD tile's part
     - VSS top's part
     - VSS tile's part
   * - 0
     - 0.83%
     - 0.72%
     - 0.97%
     - 0.78%
   * - 1
     - 0.73%
     - 0.72%
     - 0.71%
     - 0.78%
   * - 2
     - 0.82%
     - 0.72%
     - 0.80%
     - 0.78%
   * - 3
     - 0.86%
     - 0.72%
     - 0.75%
     - 0.78%
   * - 4
     - 0.83%
     - 0.72%
     - 0.77%
     - 0.78%
   * - 5
     - 0.82%
     - 0.72%
     - 0.84%
     - 0.78%
   * - 6
     - 0.74%
     - 0.72%
     - 0.77%
     - 0.78%
   * - 7
     - 1.03%
     - 0.72%
     - 1.15%
     - 0.78%

The top's own cells, all of whose drop is the top's part:

.. list-table::
   :header-rows: 1

   * - Region
     - Rail
     - Drop
     - Cell
     - Place
   * - channels
     - VDD
     - 0.79% (5.5)
     - ``FILLER_265_6086``
     - 328.9, 71.8
   * - channels
     - VSS
     - 0.73% (5.1)
     - ``FILLER_252_10526``
     - 568.7, 68.3
   * - east zone
     - VDD
     - 1.43% (10.0)
     - ``clkbuf_0_u_egress.merge_clk``
     - 652.2, 69.1
   * - east zone
     - VSS
     - 1.41% (9.9)
     - ``clkbuf_1_1__f_u_egress.g_delay[2].gated_clk``
     - 652.2, 101.8
   * - north band
     - VDD
     - 1.14% (8.0)
     - ``clkbuf_leaf_1_u_egress.g_delay[1].gated_clk``
     - 590.6, 133.4
   * - north band
     - VSS
     - 1.46% (10.2)
     - ``output4364``
     - 654.5, 134.7
   * - south band
     - VDD
     - 1.16% (8.1)
     - ``clkbuf_1_1__f_register_tap_e3_south``
     - 589.7, 5.4
   * - south band
     - VSS
     - 1.55% (10.9)
     - ``clkbuf_leaf_20_u_egress.g_delay[2].gated_clk``
     - 633.5, 4.6
   * - west zone
     - VDD
     - 0.95% (6.7)
     - ``clkbuf_regs_1_``
     - 8.9, 71.8
   * - west zone
     - VSS
     - 1.08% (7.5)
     - ``clkbuf_leaf_11_u_ingress.gated_clk``
     - 3.9, 115.8

Everything passes: the worst drop is 1.73% on VSS in tile 7 (margin
1.27 points to 3%), where the east zone and the bands over and under it
draw the most. The drop is lowest under the bumps and highest halfway
between them, and over each tile the tile's own part lies on top of it.

.. image:: pictures/pip_array_ir_top_vss.png

.. image:: pictures/pip_array_ir_tile7_vss.png

The second picture is the worst map of the set, tile 7 on VSS. The dots
are the bump map's feed points of the rail, and the scale runs from no
drop to the 3% limit (21 mV).

Map at the worst corner of its range
------------------------------------

The same database with the map's south-west bump at x 8.0, y 31.86 um
(``BUMP_OFFSET="8.0 31.86"``), the corner of the map's range that run G1
found worst:

.. list-table::
   :header-rows: 1

   * - Tile
     - Bump phase x, y (um)
     - VDD drop, top + tile
     - VSS drop, top + tile
     - Margin to 3%
   * - 0
     - 48.02, 21.88
     - 1.45%, 0.83 + 0.62
     - 1.52%, 0.73 + 0.78
     - +1.48%
   * - 1
     - 18.10, 21.88
     - 1.52%, 0.89 + 0.63
     - 1.59%, 0.84 + 0.75
     - +1.41%
   * - 2
     - 38.18, 21.88
     - 1.50%, 0.78 + 0.72
     - 1.54%, 0.76 + 0.78
     - +1.46%
   * - 3
     - 8.26, 21.88
     - 1.52%, 0.79 + 0.72
     - 1.57%, 0.90 + 0.67
     - +1.43%
   * - 4
     - 28.34, 21.88
     - 1.53%, 0.83 + 0.70
     - 1.55%, 0.88 + 0.67
     - +1.45%
   * - 5
     - 48.42, 21.88
     - 1.49%, 0.76 + 0.72
     - 1.51%, 0.76 + 0.75
     - +1.49%
   * - 6
     - 18.50, 21.88
     - 1.55%, 0.92 + 0.63
     - 1.65%, 0.90 + 0.75
     - +1.35%
   * - 7
     - 38.58, 21.88
     - 2.09%, 1.38 + 0.70
     - 2.29%, 1.62 + 0.67
     - +0.71%

The tiles pass, worst 2.29% on VSS in tile 7 with the top's part at
1.65%. Two of the top's own cells on VSS read just over the top's 2.0%
share, and the target fails on them::

    maps: south band VSS 2.037% (14.26 mV) at clkbuf_leaf_20_u_egress.g_delay[2].gated_clk (633.53, 4.59)
    maps: east zone VSS 2.003% (14.02 mV) at clkbuf_0_register_tap_e4_zone (652.16, 37.53)
    maps: FAIL, east zone VSS drop 2.003% is over 2.0%
    maps: FAIL, south band VSS drop 2.037% is over 2.0%

The first is the egress clock buffer at which G1's estimate read 1.75%
at 1.25 times, with each tile at its sign-off power. The tiles here draw
the check's power, 17% more, and at that power these two cells stand
0.04 and 0.003 points over the top's share at this corner of the map.
The whole 3% is met everywhere.

A12 as routed
-------------

A12's grid and its own bump map, rows of one rail, at 1.25 times the
workload (same power as above):

.. list-table::
   :header-rows: 1

   * - Tile
     - Bump phase x, y (um)
     - VDD drop, top + tile
     - VSS drop, top + tile
     - Margin to 3%
   * - 0
     - 27.79, 15.02
     - 5.73%, 5.09 + 0.64
     - 7.86%, 7.31 + 0.54
     - -4.86%
   * - 1
     - 47.87, 15.02
     - 5.44%, 4.74 + 0.70
     - 7.94%, 7.39 + 0.54
     - -4.94%
   * - 2
     - 17.95, 15.02
     - 5.09%, 4.45 + 0.64
     - 7.84%, 7.30 + 0.54
     - -4.84%
   * - 3
     - 38.03, 15.02
     - 5.16%, 4.46 + 0.70
     - 7.97%, 7.43 + 0.54
     - -4.97%
   * - 4
     - 8.11, 15.02
     - 5.27%, 4.57 + 0.70
     - 7.73%, 7.18 + 0.54
     - -4.73%
   * - 5
     - 28.19, 15.02
     - 5.45%, 4.75 + 0.70
     - 8.12%, 7.58 + 0.54
     - -5.12%
   * - 6
     - 48.27, 15.02
     - 5.47%, 4.77 + 0.70
     - 8.37%, 7.83 + 0.54
     - -5.37%
   * - 7
     - 18.35, 15.02
     - 5.34%, 4.63 + 0.70
     - 9.66%, 9.11 + 0.54
     - -6.66%

The set fails, as A12's sign-off did: every tile is over 3%, worst on
VSS under tile 7 (9.66%), and the top's own cells read up to 9.70% (VSS,
east zone). The tile's own part is 0.72% (VDD) and 0.78% (VSS) at most
here too, so the grid above the tiles carries the whole miss.

Against the tile's check in eight phases
----------------------------------------

``make check-ir-phases`` (run as ``scripts/ir_phases.py`` with two jobs
of one thread) on T6's final database, the same workload table and the
current grid and map, passed: worst tile drop 0.962% (phase 4, VDD),
worst drop from the bumps 2.526% (phase 6, VSS). Phase N is the
placement of tile N. Against the maps' set on the current grid:

.. list-table::
   :header-rows: 1

   * - Tile, rail
     - Check: whole, top's part, tile's part
     - Maps: whole, top's part, tile's part
     - Whole, check less maps
   * - 0, VDD
     - 1.60%, 1.08%, 0.80%
     - 1.55%, 0.83%, 0.72%
     - +0.05
   * - 0, VSS
     - 1.70%, 0.97%, 0.85%
     - 1.62%, 0.97%, 0.78%
     - +0.08
   * - 1, VDD
     - 2.20%, 1.53%, 0.87%
     - 1.42%, 0.73%, 0.72%
     - +0.78
   * - 1, VSS
     - 2.24%, 1.70%, 0.94%
     - 1.49%, 0.71%, 0.78%
     - +0.75
   * - 2, VDD
     - 1.61%, 0.95%, 0.85%
     - 1.48%, 0.82%, 0.72%
     - +0.13
   * - 2, VSS
     - 1.59%, 1.03%, 0.90%
     - 1.40%, 0.80%, 0.78%
     - +0.19
   * - 3, VDD
     - 1.71%, 1.24%, 0.72%
     - 1.55%, 0.86%, 0.72%
     - +0.16
   * - 3, VSS
     - 2.29%, 1.56%, 0.77%
     - 1.40%, 0.75%, 0.78%
     - +0.89
   * - 4, VDD
     - 2.40%, 1.97%, 0.96%
     - 1.55%, 0.83%, 0.72%
     - +0.85
   * - 4, VSS
     - 1.81%, 1.08%, 0.78%
     - 1.48%, 0.77%, 0.78%
     - +0.34
   * - 5, VDD
     - 1.59%, 1.15%, 0.81%
     - 1.54%, 0.82%, 0.72%
     - +0.06
   * - 5, VSS
     - 1.63%, 0.91%, 0.86%
     - 1.59%, 0.84%, 0.78%
     - +0.04
   * - 6, VDD
     - 2.02%, 1.34%, 0.82%
     - 1.42%, 0.74%, 0.72%
     - +0.59
   * - 6, VSS
     - 2.53%, 1.99%, 0.94%
     - 1.54%, 0.77%, 0.78%
     - +0.98
   * - 7, VDD
     - 1.64%, 0.97%, 0.87%
     - 1.71%, 1.03%, 0.72%
     - -0.07
   * - 7, VSS
     - 1.53%, 0.96%, 0.92%
     - 1.73%, 1.15%, 0.78%
     - -0.20

The whole drops differ by more than 0.3 points in tiles 1, 3 (VSS), 4
and 6, always with the check higher, and nearly all of it is in the top's
part. The check lays the mesh over the tile's outline only and feeds it
from the bumps whose pads cover its straps there: one VDD bump in phase
4 (and on VSS three, one of them over a single strap at the tile's west
edge), one VSS bump in phases 1 and 6, two in phase 3. In the top the mesh
runs on beyond the tile, and the bumps around it feed it as well. The
check also leaves out every other load, which acts the other way. Two
runs of the top's analysis with only one tile drawing current (the
others and the top's own cells at none) split the two:

.. list-table::
   :header-rows: 1

   * - Top's part, worst node
     - Check, tile alone on its own mesh
     - Top, tile alone
     - Top, all loads
   * - Tile 4, VDD
     - 1.969%
     - 0.595%
     - 0.827%
   * - Tile 6, VSS
     - 1.994%
     - 0.538%
     - 0.768%

Each was the top's analysis step of the first set
(``scripts/ir_maps_top.tcl`` on its database, bump map and node
currents) again, with a case file (``IR_MAPS_CASE``, not kept) that
leaves power on the one tile's loads only::

    foreach inst [$block getInsts] {
      if {![string match ir_load_4_* [$inst getName]]} {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
      }
    }

The other loads add 0.23 points, and the mesh cut at the tile's outline
with its few bumps adds 1.4 to 1.5. Where the check feeds the tile from
three bumps of the rail (phases 0, 2, 5 and 7) the two agree within 0.2
points, and in tile 7, next to the east zone, the maps read 0.07 to 0.2
points more. The tile's own part differs by 0.25 points at most: the
check measures it against the nearest node in a drop that slopes across
the tile with its lopsided feed, the maps with every node at one voltage.
The check thus stays a bound for the tile's own 1.0%, and it is
pessimistic for the drop from the bumps, by up to 1 point.

Against the estimate and sign-off
---------------------------------

On the same database, grid and map, ``make ir-estimate``
(``scripts/ir_estimate.tcl``), which lets the solver draw each tile's
power at its pins as a block, reads the top's own cells within 0.2 points
of the maps (1.25 times, each tile at 32.40 mW):

.. list-table::
   :header-rows: 1

   * - Region
     - VDD, estimate
     - VDD, maps
     - VSS, estimate
     - VSS, maps
   * - South band
     - 1.24%
     - 1.16%
     - 1.58%
     - 1.55%
   * - North band
     - 1.15%
     - 1.14%
     - 1.47%
     - 1.46%
   * - East zone
     - 1.25%
     - 1.43%
     - 1.35%
     - 1.41%
   * - West zone
     - 0.85%
     - 0.95%
     - 1.04%
     - 1.08%
   * - Channels
     - 0.59%
     - 0.79%
     - 0.55%
     - 0.73%

``scripts/ir_estimate.tcl`` ran as the make target runs it, with
``ESTIMATE_BLOCK_MW=32.398`` and ``ESTIMATE_SCALE=1.25``. On A12's own
grid and map at the sign-off power, with the tile's workload table scaled
to T5's sign-off power (27.58 mW) as sign-off and the estimate take it,
and 1.0 times, the maps' top analysis read the egress clock
buffer in the south band at 6.83% on VSS, where sign-off's ir check read
6.55% and the estimate 6.51%; on VDD it read up to 4.16% at the west
zone's edge, where the estimate read 3.60% and its worst, 3.77%, at
tile 7 (sign-off 3.78%). On that weak grid the drops are four to six
times those of the current grid, and where the tile draws its current
(at its pins as a block, or at its nodes in the shares of its own
analysis) moves them by up to 0.75 points; on the current grid by 0.2.

Bad inputs
----------

``make ir-maps-cases`` failed as expected on both::

    ir_maps_power_x4: failed as expected: maps: FAIL, tile 0 VDD drop 3.719% is over 3.0%
    ir_maps_no_vss_bumps: failed as expected: maps: FAIL, no sources.VSS in tests/cases/ir_maps_no_vss_bumps.toml

The first case takes the top's analysis of the set above and has every
tile instance draw four times its workload power; the second feeds the
top from a bump map without its VSS bumps.

Not run
-------

The hand-off maps need the final top run with the current grid and its
sign-off power report, which the target reads from
``build/signoff/pip_array/power/instances.tsv``; ``make signoff`` now
runs ``ir-maps`` and its cases after the top's sign-off, but has not been
run. With the grid laid afresh, A12's routing is left as it was, and the
new straps overlap some of its wires, which the solver does not see. The
tile's instances take the tile bench's workload on the RTL, not the
array bench's activity in each tile. Only the centred map and the
corner of its range that was worst in G1 were run, not the whole range.
The maps and the table count every instance, filler and tap cells too,
so a listed cell may be a filler, whose pins stand at the rail's voltage
there.
