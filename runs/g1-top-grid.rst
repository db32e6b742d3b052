===============================================================
G1: the top's grid and bump map, estimated on A12's placement
===============================================================

A new power grid and bump map for the top (commit ``e9ee3f9``), derived
from the current it carries (Packet instruction stage array, Power), and
a static drop estimate of it on the final database of run A12. No stage
of the flow ran: the next full run of the top lays this grid at its grid
stage. Three threads, one OpenROAD session at a time.

Cause
-----

Sign-off's ir check on A12 read 3.78% on VDD at tile 7 and 6.55% on VSS
at an egress clock buffer in the south band under tile 7, against 1.6%.
Three things added up:

- The bump map had rows of one rail, and the 139.86 um die takes three
  rows of 50 um, so VSS had one row to VDD's two (65 feed points to 130).
  The south and north bands lay 70 um from the nearest VSS bump, and M7
  and the 1.6 um M9 straps carried the current there.
- M8 and M9 carry power only, yet with 1.6 um straps every 25 and 50 um a
  rail had 6.4% of M8 and 3.2% of M9.
- In the bands and zones the cells drew their current along M1 and M2
  rails to M7 straps about 10 um apart. In A12's voltages a cell stood up
  to 8.3 mV above the best of its neighbours within 10 um (clock buffers
  in the north band over tile 7), and 5.2 mV at the west zone's west
  edge, 6.7 um from its only pair.

The tile's own check in the eight bump phases read 2.14% from the bumps
to the M7 straps over a tile. It took M8 and M9 at 8.4e-3 and 8.9e-3 ohm a
square: the extraction rules' resistances per length, in kohm/um at the
40 nm minimum width, read as sheet resistances, about 45 times under the
0.4 ohm a square that sign-off takes.

Change
------

- Bumps: a checkerboard of the two rails on the 50 um array, 13 columns
  by 3 rows, VDD at the corners (20 VDD, 19 VSS), centred on the die
  (``BUMP_OFFSET``, ``BUMP_FIRST``); ``scripts/bump_sources.tcl`` writes it
  from the map in ``flow/pip_array_straps.tcl`` and lands each pad on
  the M9 straps of its rail that it covers whole, five points each.
- M8 and M9: 2.0 um straps, 1.0 um apart, the rails in turn
  (``GRID_MESH``): a third of each layer for each rail.
- Band straps: M3 pairs (0.09 um) halfway between the M7 pairs over the
  tiles' width, and an M6 pair (0.16 um) along the middle row of each
  band, each strap on a rail of its net (``GRID_BAND_M3``,
  ``GRID_BAND_M6``). M5 stays free for the pins of both levels.
- The west zone has an M7 pair at its west end, as the east zone has.
- Vias between M6 and M7 (to the tiles' pins and the band straps) take a
  cut pitch of 0.34 by 0.08 um.
- ``scripts/ir_phases.tcl`` lays the new mesh and bump map over the tile,
  and takes M8 and M9 at 0.4 ohm a square.
- ``make ir-estimate DESIGN=pip_array`` (``scripts/ir_estimate.tcl``).

Estimate on A12's placement
---------------------------

``make ir-estimate DESIGN=pip_array ESTIMATE_GRID=1`` with
``ESTIMATE_ODB`` and ``ESTIMATE_POWER`` set to A12's final database and
sign-off power report: it takes the top's grid off, lays the new one by
the grid stage's procedure (the strategy without its placement of the
egress registers), sets M8 and M9 to 0.4 ohm a square, gives every
instance its power from the report and each tile the tile's recorded
sign-off power (27.58 mW, T5), and runs OpenROAD's ``analyze_power_grid``
on each rail fed at the bump points of each map it is given. It is a
development estimate, not sign-off. The routing of A12 is left as it
was, so the new straps overlap some of its wires, which the solver does
not see. Laying the grid and loading the power take about six minutes,
each map about four more; 2.7 GB at most. The other maps of the sweeps
below were written by ``scripts/bump_sources.tcl`` with ``BUMP_OFFSET``
and ``BUMP_FIRST`` set for each, on the same grid.

On A12's own grid and bump points it read 3.77% on VDD at tile 7 and
6.54% on VSS at the same egress clock buffer, against sign-off's 3.78%
and 6.55%.

At the workload, worst cell of each rail:

.. list-table::
   :header-rows: 1

   * - Grid, map
     - VDD
     - VSS
   * - A12
     - 3.77%, tile 7
     - 6.54%, south band
   * - G1, map centred
     - 1.15%, tile 7
     - 1.24%, tile 7
   * - G1, worst position of the map (x 8.0, y 31.86 um)
     - 1.21%, east zone
     - 1.40%, south band
   * - G1 without the band straps, worst position
     - 1.21%, east zone
     - 1.58%, south band
   * - G1 with VSS at the corners, worst position
     - 1.64%, east zone
     - 1.16%, tile 1

The run without the band straps used a copy of the strategy with its M3
and M6 straps and their vias taken out. At 1.25 times the workload the worst,
1.40%, is 1.75% against the top's 2.0%. At that cell
(``clkbuf_leaf_20_u_egress.g_delay[2].gated_clk``, 633.5, 4.6 um) 7.21
of its 9.82 mV lie in the mesh: in a session that set M8, M9 and their
vias near lossless it read 2.61 mV, which is M7, the vias below it, the
band straps and the rails. The tiles read 3.5 to 3.6 mV below the mesh,
in M7, the vias down to their M6 pins and the pins themselves, where the
solver draws a tile's current.

Positions of the map: the south-west bump at each corner and edge middle
of its range (x from 8.0 to 47.02 um, y from 8.0 to 31.86 um), worst cell
of each rail (workload):

.. list-table::
   :header-rows: 1

   * - x, y (um)
     - VDD
     - VSS
   * - 8.0, 8.0
     - 1.20%
     - 1.33%
   * - 8.0, 19.93
     - 1.13%
     - 1.30%
   * - 8.0, 31.86
     - 1.21%
     - 1.40%
   * - 27.51, 8.0
     - 1.19%
     - 1.25%
   * - 27.51, 19.93
     - 1.15%
     - 1.24%
   * - 27.51, 31.86
     - 1.19%
     - 1.33%
   * - 47.02, 8.0
     - 1.16%
     - 1.15%
   * - 47.02, 19.93
     - 1.13%
     - 1.14%
   * - 47.02, 31.86
     - 1.16%
     - 1.17%

Sign-off's ir check
-------------------

``signoff run`` with a copy of ``signoff/pip_array.toml`` outside the
repository that points ``files`` at the estimate's database (A12's final
database with this grid) and the tile's views at A12's, ``--only ir``,
one core, about 40 minutes with the power check's steps before it. The
copy gives ``pip_tile`` its own run's power (``macro_mw``, 27.5803 mW, run
T5), since this build has no sign-off run of the tile to take it from: a
first run without it drew 24.3 mW, the top's own cells alone. Not
recorded::

    drop/VDD  1.1559 % (at most 1.6), 8.09 mV at g_tile[7].u_tile (607.224, 68.661)
    drop/VSS  1.2391 % (at most 1.6), 8.67 mV at g_tile[7].u_tile (607.224, 68.277)
    fail pending/*: nothing fails under the pending row pip_array:ir: remove the row

The pending row stays: it stands for A12's routed top, which still fails.
Sign-off read the map centred only.

Tile check in the bump phases
-----------------------------

``make check-ir-phases`` run as ``scripts/ir_phases.py --jobs 1
--threads 3`` on T5's routed tile (the workload's power made afresh,
32.39 mW), with the new mesh and bump map over it, at 1.25 times the
workload::

    ir: phase net   whole%   mV   top-to-M7%  tile%
    ir:     1 VSS    2.240  15.68     1.701   0.936
    ir:     4 VDD    2.418  16.93     1.969   0.961
    ir:     6 VSS    2.525  17.68     1.993   0.937
    ir: worst tile drop 0.961% in phase 4 on VDD, limit 1.0% at 1.25 times the workload
    ir: worst drop from the bumps 2.525% in phase 6 on VSS, against 3.0% for both levels, with this tile's load alone
    ir: pass

The drop from the bumps to the M7 straps reads 0.91 to 1.99% over the
sixteen rows, against 2.14% on the old grid with M8 and M9 at the
check's old resistance. It is highest in the phases where only one bump
of a rail lies over the tile (phases 1, 4 and 6): the check feeds the
tile from those alone. The tile's own part rose from 0.845% (T5) to
0.961%, against 1.0%: the probes stand on the M7 straps, so the vias
down to the tile's M6 pins count to the tile, and at a cut pitch of 0.34
by 0.08 um they have 6 cuts where 0.078 um gave 28. Phase 4 with 0.078 um
read 0.849% on VDD. The check's bad inputs (``make check-ir-phases-cases``)
failed as expected::

    ir_phases_power_x20: failed as expected: ir: FAIL, phase 0 VDD tile drop 15.946% is over 1.0%
    ir_phases_no_m7: failed as expected: ir: FAIL, phase 0 has no VDD straps on M7 over the tile

Routing
-------

The band straps take, in each band, 9 of the 278 M3 tracks in every 9.99
um (64 pairs, 3.2% of the band's M3 tracks) and 10 of its 152 M6 tracks
along its whole length (6.6%); their stacks from M3 to M6 block a few M4
and M5 tracks over 0.16 um at the middle row of each band. The M7 pairs
block about five times as many M3 tracks. Of A12's wires in the bands,
1,658 M3 segments of 1,340 nets (1,032 um of 43,331 um) and 88 M6
segments of 42 nets (542 of 11,069 um) lie on the new straps' tracks and
must move; most of the M3 ones are short jogs to cell pins.

A global route of A12's global route stage's database (after its repair),
by a script of OpenROAD's commands outside the repository, with the
stage's layers, adjustment and options, once on A12's grid and once on
this one, no repair, 30 s each:

.. list-table::
   :header-rows: 1

   * - Grid
     - Overflow
     - M2
     - M4
     - M6
     - North band, south band
   * - A12
     - 75
     - 39
     - 32
     - 4
     - 49, 22
   * - G1
     - 111
     - 60
     - 45
     - 6
     - 63, 42
   * - G1 without the band straps
     - 75
     - 39
     - 32
     - 4
     - 49, 22

Nearly all of it lies over and under the east end of tile 7 (x 620 to
640 um), in the GCells where the router left A12's seven violations. The
band straps cost the 36 more: with the M6 pairs next to the tiles' edges
the overflow was 99, at the die's edges 111, and with every other M3 pair
110, so no placement of them tried here takes it back.

Not run
-------

No full run of the top with this grid: its floorplan (the AHB pins over
the west zone move off its new pair), grid, placement, routing and
sign-off are for the next run. Sign-off's ir check read the centred map
only, on A12's wires. The deck's DRC has not seen the new straps and vias.
The global route with the band straps was not followed by a detailed
route; its 36 more overflow at the east end of tile 7 is this grid's open
risk: without the band straps the overflow is A12's, and the estimate
reads 1.58% at the worst position of the map. The tile is unchanged.
