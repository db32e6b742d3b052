=========================================================
R3 and R4: make signoff from a clean checkout, 3 and 4
=========================================================

Two changes went into the flow after R2 and R2b, each tried first on R2's
databases, and two full runs followed: R3, stopped in its first step, and
R4.

Trials on R2's databases
========================

The tile: trial U1 in the flow
------------------------------

U1's three attempts (``runs/u1-tile-hold-cells.rst``) went into the tile's
flow with one more change (commit ``e36d099``):

- hold cells sized to need after each hold repair at the global route,
  and removed where their paths keep the margin without them
  (``flow/hold_cells.tcl``);
- scan chains ordered again by clock leaf once the tree is built
  (``flow/scan_order.tcl``);
- HB4 delay cells as the input port buffers;
- registers more than 55 um from their leaf buffer moved to a leaf of
  their own when the tree is built (``relay_far_sinks`` in
  ``flow/clock_split.tcl``): R2 left ``eng_req_valid`` 68 um from its leaf,
  which failed the clock slew in R2 and, split after routing, the port
  skew in R2b.

From R2's synthesis to the global route on 6 threads (the same figures
came again in R3 on 8 threads):

.. list-table::
   :header-rows: 1

   * - Global route stage
     - R2
     - Trial
   * - Cells and taps
     - 4,873 um2
     - 4,660 um2
   * - Utilization of the 8,633.9 um2 core
     - 56.4%
     - 53.97%
   * - Setup at SS after repair
     - (final stage +14.6 ps)
     - +10.1 ps
   * - Hold at FF after repair
     - (final stage +7.8 ps)
     - +15.0 ps
   * - Leaf changes in a scan chain
     - 147 to 203
     - 38 to 62

The first sizing after the repair removed 506 of 2,015 hold cells and
made 713 smaller (80.4 um2); the tree step moved two registers to leaves
of their own, at (51.9, 18.9) and (13.3, 12.7) um.

The top: the ECO's legalization
-------------------------------

R2b's ECO stopped because 80 of its HB4 hold cells found no site in the
east zone. A count of R2's database at the ECO showed why: between y 30
and 120 um the east zone's rows were 87 to 93% full (egress registers
54%, logic 14%, buffers 7%, hold cells 15%, taps 2%), and empty only at
its ends beside the bands. Before the ECO, 671 hold cells already stood
in the zone, 591 of them on the egress registers' scan inputs, each an
HB4. The hold misses that the ECO mends there are on paths from tile 7's
outputs into the first egress stage at FF (165 endpoints, -7.8 ps at
worst before its repair): the routed tile's views give its outputs at
FF about 6 ps earlier than the early views that the top was balanced on
(``ctx_out_data[5]``: 198.6 ps against 204.7 ps into the smallest load),
and the top's tree is balanced at SS. The worst path at FF
(``ctx_out_data[123]`` into ``u_egress.delay_data[123]``): the tile's clock
pin at 193.3 ps and its clock to output of 178.0 ps bring the data at
371.5 ps, against the egress register's clock at 377.2 ps, 8.0 ps of
uncertainty, 12.0 ps of reconvergence pessimism taken back and 6.0 ps of
hold time: -7.8 ps.

Three trials of the ECO's route part on R2's ``cells_done.odb``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - R2c-1
     - neighbours within 2, then 6, then 15 um free to move
     - 2 um failed as in R2b; at 6 um 2,431 cells new or moved on 4,254
       nets, and the incremental global route had not ended after an
       hour, disabling the clock nets' rules one by one for congestion;
       stopped
   * - R2c-2
     - new hold cells, and those that the ECO's rounds turned slower,
       sized to need before legalization; neighbours 2, 3, 4 um
     - 962 of 963 made smaller (155.5 um of row), legalized at 2 um,
       1,881 cells new or moved on 3,390 nets; the detailed route stopped
       in its third pass on DRT-1231
       (``g_tile[3].u_engine_retime.rsp_data_out[42]/SE``), which the
       stage's restart did not catch since the raised error holds only
       the message's number
   * - R2c-3
     - the router's log read back for the pin's name (4 threads)
     - legalized as R2c-2; stopped after 33 minutes in its detailed route,
       with no restart printed, to give R4 its cores. Whether the read-back
       finds the pin was not shown on this database

The top's global route was tried with its hold cells sized too, on R2's
tree: the first resize after its repair's own global route stopped with
EST-0104 (inconsistent parasitics state), with or without an incremental
global route opened first. The top does not size them at the global
route.

R3: stopped in its first step
=============================

``make signoff`` on a clean clone of ``11e3071``. The top-level make
includes the tile's settings and exports them, and ``scripts/signoff.sh``
ran the top's make with them in its environment: the top's placement
took the tile's HB4 delay cells as its 2,518 input buffers, and its clock
tree stage ran the tile's scan ordering and stopped (``scan: _05415_
leads to no scan input``). The tile's stages up to the global route gave
the trial's figures exactly. R3 was stopped 45 minutes in, during the
tile's detailed route. Commit ``f9e03a1`` runs ``make signoff`` and
``make ci`` with every level setting unset, as the blocks' makes below a
level already were.

R4
==

``make signoff`` on a clean clone of ``bda85f2``, with an empty build
folder, started while trial R2c-3 ran on 4 threads beside it.
It was still running when this record was written; the figures below
are those of the steps that had ended.

.. list-table::
   :header-rows: 1

   * - Step or stage
     - Threads
     - Minutes
   * - tile, synthesis to clock tree and abstract
     - 8
     - 9.1
   * - top, floorplan to global route
     - 7
     - 14.5
   * - tile, detailed route
     - 8
     - 62.7
   * - tile, ECO, final, views and GDS
     - 8
     - 9.3
   * - top, detailed route
     - 7
     - 89.0
   * - step build (both levels through detailed routing)
     - 15
     - 112.6
   * - top, ECO (stopped)
     - 7
     - 15.5

The tile's and the top's routes took 15 and 18 minutes longer than in
R2: trial R2c-3 (4 threads) and a CI run ran beside them.

Tile
----

The tile's route ended at 0 violations, and its ECO found nothing to
mend (no cell turned, no slow clock pin), so the router was not run
again. Its final stage, each mode and corner in a session of its own::

    final: func at ss after routing, setup worst 9.9 ps, total 0.0 ps; hold worst 30.3 ps, total 0.0 ps
    final: func at ff after routing, setup worst 182.7 ps, total 0.0 ps; hold worst 3.2 ps, total 0.0 ps
    final: cells and taps 4660.1 um2 over a core of 8633.9 um2, utilization 54.0%

That is 53.97%, within 54% (R2: 56.4%). Sign-off of R4's tile, run by
hand from R4's build into a folder of its own while R4 routed the top::

    FAIL  clocks       10 of 11 items passed, 581 s
            fail pending/port_skew*: nothing fails under the pending row pip_tile:clocks:port_skew*: remove the row
    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 4621.8, recorded as 4809 (within 96.2)
            fail power_mw: 27.35, recorded as 27.991 (within 0.56)

Every item of the design passed, the clock slew and port skew that R2
and R2b missed among them (port skew 21.2 ps, clock skew 38.9 ps at the
worst corner). With the pending row removed, the run again with
``--record`` wrote the new figures to ``runs/signoff.csv``::

    SIGNOFF PASS pip_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup +9.9 ps at SS, hold +3.2 ps at FF (``ctx_in_data[30]``
into ``crossbar.operands[30]``, an input behind its HB4 buffer), cell
area 4,621.8 um2, power 27.35 mW, static IR drop 0.435%. The tile's own
checks, run by hand on the same build, passed: the floorplan check
(aspect 1.602), scan shift in all 16 chains, unknowns after reset, the
SLVT share, and the IR check in the eight bump phases (tile's own part
0.792% against 1.0%, whole drop from the bumps 2.973% against 3.0%).

The tile's hold at FF is 3.2 ps, against 7.8 ps in R2 and 11.2 ps in
R1; on the paths across a tile's boundary flat timing read hold 4 to
6 ps worse than the tile alone in earlier runs, so this margin is thin
for the top's flat check, which R4 has not reached.

.. image:: pictures/pip_tile_final_r4.png
   :width: 300

The routed tile of R4, registers coloured by unit (``make pictures
PICTURE_STAGE=final``).

Top
---

The clock tree stage put the tile pins at 294.1 to 310.1 ps at SS and
the branches at 504.3 to 526.8 ps; the global route had no overflow,
setup -9.5 ps and hold -12.1 ps after repair. The detailed route left
17 violations after 89 minutes.

The ECO's flavour rounds turned 329 delay cells and brought the branches
to 493.7 to 530.9 ps. Before its delay cells it read hold at FF at
-11.4 ps worst and -1,548.3 ps total on 498 endpoints; the repair put in
403 hold cells, and sizing made all 452 new or turned ones smaller
(68.5 um of row). Legalization passed with neighbours within 2 um free
(2,402 cells): 1,457 cells new or moved, on 2,772 nets. Its detailed
route then stopped on DRT-1231 at
``g_tile[2].u_engine_retime.rsp_data_out[18]$_DFF_P_/SE``; the log's
read-back found the pin, but the stage looked it up without the name's
escapes, which the database keeps, and stopped::

    eco: the router found no access point on g_tile[2].u_engine_retime.rsp_data_out[18]$_DFF_P_/SE, whose net is not found

The next commit looks the name up as the router gives it first; a lookup
on R4's ``cells_done.odb`` found that pin and its net (``net1608``) that
way and none without the escapes. The top's sign-off, flat timing, clock
skew, hand-offs and IR maps of R4 were not reached when this record was
written.
