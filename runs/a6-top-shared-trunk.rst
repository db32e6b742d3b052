============================================
A6: one trunk for the tiles and the top (trial)
============================================

A trial of the clock tree step that run A5 pointed to, on the placed
database of A5, in a build folder of its own, through the clock tree stage
and a global-route probe of three overflow rounds. No detailed route.

The tree (``flow/pip_array_cts.tcl`` as committed with this record):

1. a trunk of its own along the north band: the H-tree of A4 and A5 to the
   eight tile pins, with a buffer at the end of every channel, and a
   register feed at three tile pitches to either side for the outer
   channels and the zones;
2. the top's 94 registers and clock gates on core_clk's root hung from 16
   taps, one at the end of each channel in the band on the register's
   side of the die's middle, and one for each zone; the stock tree builder
   built the trees below the taps and behind the clock gates (its
   ``-clk_nets``, 53 nets with those of the fabric clock);
3. the delay chains of A4, now with the tile branch delayed at the four
   trunk leaves that drive tile pins, not at the root, since the tiles and
   the top's registers share the trunk.

Lines from the stage's log::

    top tree: 94 registers and clock gates on 16 taps, 53 nets for the tree builder
    top tree: tile pins from 215.8 to 223.4 ps
    top tree: 94 branches, latest 502.9 ps; target 502.9 ps at the registers, 292.9 ps at the tile pins
    top tree: 422 delay cells; branches from 494.0 to 520.8 ps, tile pins from 284.0 to 292.1 ps
    cts: mean clock arrival after repair, 507.0 ps at ss, 329.9 ps at ff
    cts: setup at ss after repair, worst 14.2 ps, total 0.0 ps
    cts: hold at ff after repair, worst -74.1 ps, total -147701.3 ps

Against run A5 on the same placement:

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement's estimate
     - A5
     - A6 (trial)
   * - latest branch before delay
     - 579.0 ps
     - 502.9 ps
   * - top registers, branch means
     - 569.6 to 585.7 ps
     - 494.0 to 520.8 ps
   * - tile pins
     - 368.3 to 369.8 ps
     - 284.0 to 292.1 ps
   * - tiles' latest registers (pin plus about 245 ps)
     - about 614 ps
     - about 537 ps
   * - hold at FF before repair, total
     - -223,170 ps
     - -147,701 ps
   * - delay cells
     - 260
     - 422

So the insertion comes back under the 595 ps budget, with the top's
registers within about 20 ps of the tiles' boundary registers (pin plus
210 ps, 494 to 502 ps), and a third less hold to repair. The tile pins
now spread over 8 ps, since the trunk's buffers carry the register feeds
too.

The global-route probe (three rounds, ``global_route -allow_congestion``)
left an overflow of 648, against 1,804 for A4's tree after three rounds
and 958 for A5's after thirty. None of it lies on the trunk over tiles 1
to 6. What is left lies over tile 7 (596 of it, vertical and horizontal)
and in the bands beside it, on three nets that run from one band to the
other across tile 7: two of the placement's repair buffers
(``place1454`` in the south band to ``place1453`` in the north band,
``place1438`` to ``place1437``) and the register feed's long-wire
buffer (``wire5684``) to the taps at three pitches east and to the east
zone's. Such nets can only cross a tile on M7, and global routing gives
M7 over the tiles about as little room as M5, which the tiles block: in
the router's table of original resources (run A4), M7 has 425,484 against
M5's 578,411, 0.74 times, about the ratio of their pitches (0.75). Why M7 over the tiles is short was not found; the
tiles' abstract blocks M1 to M6 only.
