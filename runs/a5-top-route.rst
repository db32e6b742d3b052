=========================================
A5: the top globally routed, detailed route
=========================================

The flow of run A4 with its three fixes: the tiles on the 0.048 um grid of
their pin tracks, a halo of 0.264 um over and under them, and ten overflow
rounds in global routing. The tile is that of run T5, by its routed views.

Placement
---------

Lines from the log::

    regions: east zone               9.996 um wide,  56.3% of  1289.3 um2
    regions: utilization at most 56.3%
    regions: utilization at most 60.1%
    place: 18028 cells without taps, SLVT 0.1% of them
    place: setup at ss, worst 119.1 ps, total 0.0 ps

The first utilization line is after global placement, the second after
placement with its port buffers.

Clock tree
----------

::

    top tree: tile pins from 211.2 to 212.7 ps
    top tree: 94 branches, latest 579.0 ps; target 579.0 ps at the registers, 369.0 ps at the tile pins
    top tree: 260 delay cells; branches from 569.6 to 585.7 ps, tile pins from 368.3 to 369.8 ps
    cts: setup at ss after repair, worst 62.2 ps, total 0.0 ps
    cts: hold at ff after repair, worst -82.0 ps, total -223170.0 ps

The stock tree's latest branch came out 51 ps later than in A4 (579.0
against 527.8 ps) on this placement, and the whole tree with it. Read on
the stage's database, the top's registers arrive at 562 to 591 ps at SS,
the tile pins at 368 to 370 ps, so the tiles' boundary registers at about
579 ps: every top register within 17 ps of them. The tiles' latest
registers come about 245 ps after their pin, at about 614 ps, over the
595 ps budget. Hold repair is off at the top (run A4).

Global route
------------

Ten overflow rounds, three times over (the router turned off the
double-spaced rule of three clock nets between them): 5 min 23 s. Final
congestion report::

    M2              563703        101959           18.09%             2 /  0 / 18
    M4              563674        139591           24.76%             1 /  0 / 937
    M6              385105         17537            4.55%             1 /  0 /  3
    Total          2944520        395897           13.45%             4 /  0 / 958

All but 42 of the overflowing cells lie over the tiles, on seven nets:
six of the stock tree's trunk (``clknet_1_*``) and one other, which run
straight across a tile between buffers at its mid-height. After repair:
setup +31.7 ps and hold -117.5 ps on the routing estimate, with the mean
clock arrival at 622.0 ps at SS.

Detailed route
--------------

With the tiles on track, pin access found every tile pin. The router's
violations after each pass, on eight threads (the first pass took 17
minutes, the second 23, later ones 5 to 7)::

    pass   0     1     2     3     4     5     6     7     8     9    10    11    12    13    14    15
         7398  2718  1658  1190  1060  1042   987   957   909   879   761   687   668   602   602   397

The router was still running, about 2 h 20 min in, when this was last
read before this pass of the project ended, so the top has no routed
database, GDS or sign-off run yet. The falling count slowed to a few per
cent a pass after the third, with a larger step in the sixteenth; where
the last violations lie was not read, since the router writes its report
only at its end.

``runs/pictures/pip_array_global_route.png`` shows the top after global
routing, registers coloured by unit: instruction retiming in the north
band, engine retiming in the south band, the ingress in the west zone and
the egress in the east zone and the bands over and under tile 7. The two
coloured columns over tile 7 are not cells: the picture's box file holds
no register over any tile (the egress boxes there lie in the bands), and
why the picture draws them was not found.

Found for the next pass
-----------------------

Read on the global route's database:

* The trunk nets that cross the tiles join buffers that the stock tree
  builder put in the channels at the tiles' mid-height, about 70 um up,
  for instance ``clkbuf_1_0_0_core_clk`` at (326.6, 70.1) driving
  ``clkbuf_1_0_1_core_clk`` at (248.2, 69.5), 78 um apart across tile 2.
  Global routing kept them across the tiles through three sets of ten
  rounds.
* The seventh net, ``net5679``, is a clock net all the same: the
  electrical repair after global routing put a long-wire buffer
  (``max_length5696``) in the channel west of tile 7 at mid-height, on the
  net from a leaf buffer of the tree to the heads of five delay chains in
  the east zone, 85 um away. Each chain was placed at its clock gate, not
  at the leaf buffer that feeds it.

The plan that these point to, tried in run A6 (:doc:`a6-top-shared-trunk`): one trunk for the tiles and
the top's registers alike, along the north band like the tile branch of
this run, with each region's registers and clock gates hung from the
trunk buffer at the end of its channel or zone. The trunk would then
cross no tile, the tile pins and the top's registers would share most of
their clock path, which takes the derates off their common part and with
them much of the hold that the hand-offs need, and the delay chains would
start at the trunk, not at each clock gate.
