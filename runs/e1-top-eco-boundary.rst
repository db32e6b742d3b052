===========================================================
E1: top ECO with larger clock delay cells and boundary hold
===========================================================

Two of the project's own checks failed on A26 where sign-off passed: the
clock hand-off from the ingress to tile 0 (launching registers up to 53.3
ps before the capturing ones, against 25 ps) and flat timing, on hold
across a tile's boundary (-1.2 ps at SS, -0.0 ps at FF). Trial E1 ran the
top's ECO stage with two changes on A26's routed database (T8's tile),
then the final stage, the flat checks and sign-off's timing.

Causes
======

Ingress hand-off. The ECO's clock part balances each branch toward the
latest one by turning its delay cells into slower flavours. The ingress's
520 registers hang from a branch whose only delay cell was already the
slowest flavour (``top_tree_delay_665708``, HB1xp67_R), 49.4 ps before the
latest branch, and no turn could move it.

Boundary hold. Sign-off and the ECO's hold repair time each tile by its
Liberty. Timed flat, with each tile's netlist and parasitics, hold across
a tile's boundary reads worse, for three reasons measured on A26:

.. list-table::
   :header-rows: 1

   * - Term
     - Tile outputs, SS
     - Tile inputs, FF
   * - the model holds the late clock to output, and the top derates it early
     - +15.6 ps
     -
   * - the model's hold arcs carry no derate of the tile's own clock and data paths
     -
     - +9.6 ps
   * - the model's clock edge is ideal, the tile's clock pin sees 39 to 62 ps
     - -9.8 ps
     - +5.8 ps
   * - pin capacitance, wires
     - +1.2 ps
     - +0.9 ps
   * - gap, flat against the model, worst path
     - 6.9 ps (``eng_req_key[98]`` of tile 4: -1.2 against +5.8)
     - 14.2 ps (``instr_data[160]`` of tile 4: -0.0 against +14.2)

Over every tile pin near hold the gap runs to 8.1 ps at the outputs (SS)
and 18.2 ps at the inputs (FF). The Liberty is written by
``write_timing_model``, which drops every derate and keeps the late
arrival; the clock port is left undriven so that no driving cell enters
the arcs.

Changes
=======

Larger delay cells. After the flavour rounds, a branch whose nearest
delay cell is at the slowest flavour takes the largest HBnxp67_R whose
added delay, measured on the branch, fits what it lacks. The resized
cells are legalized and their nets routed with the delay cells. On A26
two branches took one: the ingress's (HB1 to HB3, 32.3 ps later) and a
branch of 128 registers (``top_tree_delay_185660``, HB3 to HB4, 18.4 ps).

Boundary margins. After the hold repair and its own delay cells at 5 ps,
paths into the tiles' inputs keep 16 ps of hold and paths from the
tiles' outputs 9 ps (``ECO_HOLD_MARGIN_TILE_INPUTS`` and ``_OUTPUTS``),
by a delay cell of their own where setup keeps 60 ps. The margins cover
the gaps above with 1.5 ps to spare.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - A26
     - E1
   * - clock branches after the flavour rounds (SS)
     - 469.6 to 519.0 ps
     - 481.7 to 519.0 ps
   * - mean clock arrival, the ECO's timer (SS)
     - 501.8 ps
     - 505.1 ps
   * - delay cells of their own
     - 91
     - 242 (89 as in A26, 81 instruction and 8 response inputs of tiles, 58 key registers behind tile 4's and tile 0's outputs, and 6 scan inputs)
   * - nets routed again, time
     - 342, 31.5 min on 7 threads
     - 687, 54 min on 4 threads beside another run; 635 violations after the first pass, 0 at the end
   * - cells and taps of the top
     - 76,542.5 um2
     - 76,553.4 um2
   * - setup at SS, the ECO's and final stage's timer
     - +5.9 ps
     - +3.1 ps
   * - setup at SS and hold, sign-off's timing
     - +5.8 ps, +1.8 ps
     - +0.36 ps, +4.29 ps
   * - flat timing, SS func
     - FAIL: hold -1.2 ps (setup +5.8 ps, V3)
     - pass: setup +0.4 ps, hold +2.3 ps
   * - flat timing, FF func, SS and FF shift
     - FAIL: hold -0.0 and -1.2 ps
     - pass: hold +2.8, +2.3 and at least +2.3 ps
   * - array skew
     - 82.9 ps
     - 69.5 ps
   * - hand-off, ingress to tile 0
     - -53.3 to -15.1 ps (FAIL)
     - -22.4 to +13.4 ps
   * - hand-off, tile 0 to tile 1
     - -27.3 to -12.7 ps (FAIL)
     - -27.3 to -12.7 ps (FAIL)

Sign-off's timing (``signoff run --only timing``) passes, 8 items, with
setup +0.36 ps at SS. Flat timing passes in both modes at SS and FF.

What stays open
===============

The ECO's own timer read setup at +3.1 ps where sign-off reads +0.36 ps,
2.7 ps apart (A26: 0.1 ps apart). The ECO and final stages load both
corners, so the port budgets count from the register nearest the mean at
both corners (one register for both), while sign-off, one corner at a
time, counts from ``g_tile[6].instr_q[99]`` at SS and ``link_data[21]`` at
FF; the resized branches moved the mean so that the two picks differ.
The ECO's setup margin of 3 ps was then measured on the wrong reference.

The hand-off from tile 0 to tile 1 is unchanged: tile 1's clock pin
arrives 10 ps after tile 0's, at 62.3 ps of slew against 41.4 ps, since
the router laid the 40 um branch to tile 1 on M2 and the branch to tile 0
on M6. The global router gives the clock layers (M4 to M7) only to
non-leaf clock nets, and a net whose loads are the tiles' clock pins is a
leaf net. In a scratch global route with a buffer at each tile pin, the
same net went to M4 (run E1's notes below).

Not run: the full sign-off on E1's database (only its timing), its DRC
and LVS, the hand-off timing and IR maps. The flow takes both changes
after release 1.0 (commit ``c95fec9``); no full run has used them yet.

Notes
=====

Scratch global routes on A26's ECO database (one thread, guides written
with ``write_guides``): destroying and routing ``tile_clock_west_3_3_net``
again gave 40 um of M2 again, with ``set_routing_layers -signal M4-M7``
too; with a BUFx12 inserted at the clock pins of tiles 0 and 1, the net
took 85 um of M4 guides and no long M2.
