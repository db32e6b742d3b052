=============================================
R1: make signoff from a clean checkout
=============================================

``make signoff`` (``scripts/signoff.sh``) on a clean clone of commit
``d1d2552`` with an empty build folder, on this machine's 15 cores, the
tile's flow on 8 threads and the top's on 7 side by side. A first attempt
on commit ``32bdc79`` was stopped 25 minutes in, after the kernel killed
the tile's detailed route for memory (13 GB, beside the top's route and
four flat timing sessions of other work); the run below had the machine
to itself but for a trial on four threads.

Steps and stages
================

Minutes from the start of the run (``build/signoff_steps/times.tsv``):

.. list-table::
   :header-rows: 1

   * - Step or stage
     - Threads
     - Start
     - Minutes
   * - tile, synthesis to clock tree and abstract
     - 8
     - 0
     - 6.8
   * - top, floorplan to global route
     - 7
     - 6.8
     - 12.8
   * - tile, global route
     - 8
     - 6.8
     - 3.0
   * - tile, detailed route
     - 8
     - 9.8
     - 65.0
   * - tile, ECO, final, views and GDS
     - 8
     - 74.8
     - 4.8
   * - top, detailed route
     - 7
     - 19.6
     - 71.7
   * - step build (both levels through detailed routing)
     - 15
     - 0
     - 91.2
   * - tile sign-off
     - 7
     - 91.2
     - 12.2
   * - top, ECO
     - 7
     - 91.2
     - 47.4
   * - top, final, GDS and hand-off files
     - 7
     - 138.6
     - 1.6
   * - tile's own checks and their bad inputs
     - 8
     - 140.2
     - 10.6
   * - top sign-off
     - 11
     - 140.2
     - 25.7
   * - top's own checks
     - 8
     - 150.8
     - 17.6
   * - top's bad inputs
     - 8
     - 168.4
     - 5.5
   * - IR maps of both levels and their bad inputs
     - 7
     - 174.9
     - 9.3

The run took 3 h 14 min. Its verdict line::

    6 passed, 3 failed; times of every step and stage in build/signoff_steps/times.rst
    failed: array_cases array_checks array_signoff

The tile's and the top's detailed routes set the length of the run:
they started 10 and 20 minutes in and took 65 and 72 minutes side by
side, and the top's ECO with its own routing another 47.

Tile
====

The tile's stages printed T8's figures, and its sign-off::

    SIGNOFF PASS pip_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

setup +16.7 ps at SS, hold +11.2 ps at FF, 313,167.6 um of wire, 27.99 mW,
cell area 4,809.0 um2, utilization 56.1%, 0 router violations, DRC clean,
as T8. Its own checks passed, the IR check in the eight bump phases
among them (tile's own part 0.785% at most, run I3's fix).

Top
===

The top's stages did not repeat A26's: with the same inputs to its
placement stage (equal fingerprints), the placed database differed, and
so did every stage after it. The detailed route left 5 violations where
A26's left none, the ECO's router 2, both shorts to VDD on M3 at the via
stacks under an M7 strap in the north band beside the east zone. The
top's sign-off::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000179 ns (at least 0), g_tile[7].u_tile/ctx_out_data[17] to u_egress.delay_data[17]$_DFF_P_/D; 1 of 18299 endpoints miss
    FAIL  routing      4 of 6 items passed
            fail shorts: 2 shorts: VDD to _00518_ on M3 at 637.569 132.840 um, VDD to _07328_ on M3 at 637.785 130.140 um
    FAIL  lvs          6 of 7 items passed
    SIGNOFF FAIL pip_array (not signed off): 27 passed; failed: routing, lvs, slack

Setup +4.4 ps at SS, IR drop 1.38% against 1.6%, power 248.3 mW, 243,690
um of wire, DRC clean in the windows that the deck ran on. The hold miss
lies on a path from a tile's output straight into an egress register,
with no cell of the top on it; the ECO's timer read the worst hold at FF
at 3.6 ps.

R1b: the fix stage
==================

The flow of commit ``50c9995`` adds a stage after the top's ECO
(``flow/pip_array_fix.tcl``): the cells of nets shorted to a supply
within 1.0 um of the short move out of that box, every endpoint within
the ECO's 5 ps hold margin on its extracted wires gets a delay cell where
setup keeps 60 ps, and their nets are routed again; the final stage takes
its database. R1b ran it on a copy of R1's build folder. The fingerprints
of every stage up to the ECO were recomputed there and equalled R1's,
but for the top's ECO stage, whose inputs (files and settings, compared
one by one) were the same but whose fingerprint came out different from
the one that R1 had written; the ECO was not run again, and its database
is R1's.

::

    fix: 2 shorts to a supply left by the ECO
    fix: 14 endpoints within 5 ps of hold with setup to spare
    fix: 42 nets routed again
    fix: 0 violations left by the router

Four cells moved (a tie cell into tile 7's ``instr_data[230]``, an OA222
and two egress registers of ``_00518_``), and 14 HB1xp67 delay cells
went in, among them one ahead of ``u_egress.delay_data[17]``. The
router's first pass found 513 violations over the whole design and the
seventh none; the stage took 37 minutes on seven threads, beside the
top's own checks of R1.

The top's sign-off on R1b's databases, 28 minutes on 11 threads::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pip_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R1b
   * - setup at SS
     - +4.4 ps
     - +4.5 ps
   * - hold, worst corner
     - -0.18 ps at FF, one endpoint
     - +0.23 ps at FF
   * - router violations, supply shorts
     - 2
     - 0
   * - static IR drop
     - 1.38%
     - 1.38%
   * - power
     - 248.3 mW
     - 248.3 mW
   * - cells, cell area
     - 24,701, 3,841.4 um2
     - 24,715, 3,842.2 um2
   * - wire
     - 243,690 um
     - 243,768 um

Hold at +0.23 ps leaves little: the fix stage reads hold on the flow's
extracted wires with both corners loaded, and its worst endpoint after
the delay cells read 3.8 ps there.

Own checks
==========

R1's own checks ran the scripts of its commit. The top's floorplan
check read the tile's placed database and stopped, since the make that
runs ``scripts/signoff.sh`` exported the tile's ``CHECK_ODB`` to every
make below it (fixed in ``b91e664``); its bad input then failed for that
reason rather than its own. The flat timing check still counted the port
budgets from a tile's register (fixed in ``8f4018f``, run V3). R1b ran the
top's checks with the scripts of commit ``50c9995``.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
     - Run
   * - floorplan (``make check``)
     - tile
     - pass: utilization 49.5% placed, aspect 1.603, pins, chains, layers
     - R1
   * - IR drop in the eight bump phases
     - tile
     - pass: own part 0.785%, 2.553% from the bumps
     - R1
   * - scan shift, unknowns after reset, SLVT share
     - tile
     - pass; SLVT 7.8%
     - R1
   * - floorplan (``make check``)
     - top
     - fail: 5 context output pins not level with their egress register's row; east zone 59.9% against 60%
     - R1b
   * - scan shift, unknowns after reset, SLVT share
     - top
     - pass; SLVT 4.6% of 24,715 cells
     - R1b
   * - flat timing, both levels
     - top
     - fail: setup +4.5 ps at SS, hold -1.7 ps at SS and -3.3 ps at FF across a tile's boundary, in both modes
     - R1b
   * - insertion, skew and hand-offs
     - top
     - fail: insertion 549.6 ps, skew 82.4 ps, four hand-offs over 25 ps (below)
     - R1
   * - IR maps of both levels
     - both
     - pass: 1.756% at most (tile 7, VSS), the top's part 1.17% and the tile's own 0.785% at most
     - R1
   * - bad inputs of every check
     - both
     - each failed as expected (R1's tile cases and IR maps cases, R1b's top cases), but R1's floorplan case of the top, for the reason above
     - R1, R1b

The hand-offs (launching minus capturing register arrival at SS, R1):

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Least (ps)
     - Most (ps)
   * - ingress to tile 0
     - -52.4
     - -14.1
   * - tile 0 to tile 1
     - -27.3
     - -12.7
   * - tile 1 to tile 2
     - +13.7
     - +28.3
   * - tile 2 to tile 3
     - -15.9
     - -1.3
   * - tile 3 to tile 4
     - -35.9
     - -21.3
   * - tile 4 to tile 5
     - -15.0
     - -0.4
   * - tile 5 to tile 6
     - -2.9
     - +11.7
   * - tile 6 to tile 7
     - -14.8
     - -0.2
   * - tile 7 to the egress
     - -10.0
     - +17.6

The tiles' clock pins arrive at 292.6 ps (tiles 0 and 1), 272.3 ps (2
and 3), 294.4 ps (4 and 5) and 282.1 ps (6 and 7), each pair behind one
buffer: the tree stage balanced the pins less evenly than in A26 (290.4
to 297.0 ps), and the ECO's flavour turns have no delay cell on the
tiles' branches to move. A26's tree had two hand-offs over 25 ps, R1's
has four.
