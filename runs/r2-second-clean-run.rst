==========================================
R2: make signoff from a clean checkout, 2
==========================================

``make signoff`` on a clean clone of commit ``1464509``, with an empty
build folder, on the machine's 15 cores (the tile's flow on 8 threads,
the top's on 7), beside one CI run and trials of other work on up to 4
threads. It is the first full run with the tile's die at aspect 1.6 (X2),
a clock buffer at each tile pin and band taps at the zone's ends (X1), the
egress registers fixed in their slots (P1), the parasitics read for each
corner and the stage figures from one session a mode and corner (V4), and
E1's changes to the top's ECO.

The run ended after 2 h 2 min::

    3 passed, 6 failed; times of every step and stage in build/signoff_steps/times.rst
    failed: array_build array_cases array_checks array_ir_maps array_signoff tile_signoff

Steps and stages
================

.. list-table::
   :header-rows: 1

   * - Step or stage
     - Threads
     - Start
     - Minutes
   * - tile, synthesis to clock tree and abstract
     - 8
     - 0
     - 6.3
   * - top, floorplan to global route
     - 7
     - 6.3
     - 14.9
   * - tile, detailed route
     - 8
     - 8.8
     - 48.0
   * - tile, ECO, final, views and GDS
     - 8
     - 56.8
     - 8.3
   * - top, detailed route
     - 7
     - 21.2
     - 71.2
   * - step build (both levels through detailed routing)
     - 15
     - 0
     - 92.3
   * - top, ECO (stopped)
     - 7
     - 92.4
     - 5.0
   * - tile sign-off
     - 7
     - 92.3
     - 8.2

Tile
====

The tile at its new outline (die 75.168 by 120.420 um) routed in 48
minutes (T8: 65), to 0 violations in 8 passes. Its final stage, each mode
and corner in a session of its own::

    final: func at ss after routing, setup worst 14.6 ps, total 0.0 ps; hold worst 33.4 ps, total 0.0 ps
    final: func at ff after routing, setup worst 202.1 ps, total 0.0 ps; hold worst 7.8 ps, total 0.0 ps
    final: cells and taps 4872.6 um2 over a core of 8633.9 um2, utilization 56.4%

Sign-off failed on one item::

    FAIL  clocks       8 of 10 items passed, 355 s
            fail slew/func/TT: 76.963 ps (at most 60), eng_req_valid$_DFF_P_/CLK; 1 of 5303 pins over

The tree's branch of ungated registers (``clknet_1_1__leaf_core_clk_regs``)
held four registers near the north edge beside its buffer at y 81.3 um
and ``eng_req_valid`` at y 12.7 um, 68 um south: the stock tree builder
clustered it with them. Every other sign-off item passed (27 of 28),
among them slack, routing, LVS, DRC and IR. The tile's own checks passed:
the floorplan check (aspect 1.602 within 0.005; utilization 49.6% on the
placed database, which is the database the check reads), scan shift,
unknowns after reset, the SLVT share and the IR check in the eight bump
phases (tile's own part 0.808% at most against 1.0%). That check's
whole drop from the bumps with the tile's load alone read 3.048% at
phase 3 on VDD (R1: 2.553%), with the bump map centred on the new die.

Top
===

The clock tree stage put the tile pins at 301.7 to 307.6 ps at SS after
the delay chains (R1: 279.8 to 298.7 ps) and the latest branch at
511.7 ps; the global route had no overflow, setup -7.1 ps and hold
-20.3 ps after repair. The floorplan check on the placed top passed every
item, the pins among them (run P1's fix), with the east zone at 58.6%.
The detailed route left 3 violations after 20 passes (two shorts to a
supply on M3 beside the east zone and one M5 spacing at the north-west
corner).

The ECO stopped in its route part::

    [INFO RSZ-0046] Found 1076 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 83 hold buffers.
    eco: 200 endpoints within their hold margin after the repair, 131 given a delay cell of their own, 69 left for setup
    [ERROR DPL-0036] Detailed placement failed.

With every old cell locked, 80 of the new cells found no site. Read for
each corner, the fast corner's clocks now arrive as sign-off has them,
and the ECO saw hold at FF at -27.5 ps worst and -1,390.8 ps total before
its repair (R1: -18.7 and -418.4 ps); most of the 131 delay cells went to
egress register inputs. After the flavour turns its clock branches spread
from 479.1 to 536.7 ps at SS and the latest egress register's clock
arrived at 575.6 ps.

With no routed top past the ECO, the top's sign-off, flat timing, clock
skew, IR maps and their bad inputs had nothing to read and failed. The
top's scan, unknown and SLVT checks passed on its earlier databases.

Changes after R2
================

Two fixes follow from R2 (commit after ``1464509``):

- The tile's ECO moves clock pins over 62 ps at SS to a clock buffer of
  their own, as the top's ECO does (the shared procedure is in
  ``flow/clock_split.tcl``).
- The top's ECO leaves old cells within 2 um of a new one free to move in
  its legalization (``ECO_NEIGHBOUR``), and routes their nets again.

R2b: R2's build taken on
========================

R2b ran the tile's ECO and later stages again on R2's build with those
two changes, then the tile's sign-off and the top's ECO.

The tile's ECO moved the one slow clock pin to a buffer at (17.2, 47.0)
um and routed its two nets again (0 violations after the router's passes
over the whole tile, 12 minutes); its final stage read setup +14.3 ps at
SS and hold +8.1 ps at FF. Sign-off then passed the clock slew and failed
the same register on port skew::

    FAIL  clocks       7 of 10 items passed, 432 s
            fail port_skew/func/SS/core_clk: 0.060708 ns (at most 0.04445), eng_req_valid$_DFF_P_/CLK at 0.2872, mean 0.2265; 1 of 2120 port registers over
    SIGNOFF FAIL pip_tile (not signed off): 27 passed; failed: clocks

.. image:: pictures/pip_tile_final_r2b.png
   :width: 300

The routed tile of R2b, registers coloured by unit (``make pictures
PICTURE_STAGE=final``).

The buffer adds its delay to a register that already came last, 68 um
from its leaf. A register that the tree builder strands this far needs a
leaf of its own near it, built with the tree, rather than a buffer added
after routing; that has not been done.

The top's ECO stopped again at the same legalization, with 3,371 old
cells beside the new ones free to move::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 79 instances:
    [ERROR DPL-0036] Detailed placement failed.

A rerun of its route part with the cells' positions written before the
legalization placed the cells that failed: 80 of them are HB4xp67 hold
cells, all in the east zone at x 642 to 649 um and y 60 to 100 um, where
the egress registers stand fixed in every row. The hold misses behind
them are on paths into the egress registers at FF, which the per-corner
parasitics now show as sign-off does; R1's ECO, reading FF with the slow
corner's pin loads, saw a quarter of them. The cause lies in the egress
clock tree's arrivals at FF (the latest egress register at 575.6 ps at SS
against branches up to 536.7 ps), not in the legalizer, and has not been
fixed.
