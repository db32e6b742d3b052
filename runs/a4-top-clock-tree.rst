===============================================
A4: the top's own clock tree, on the routed tile
===============================================

Run A3 left the top's registers 50 to 170 ps after the tiles' boundary
registers. This run takes the top from its floorplan again, on the routed
tile's views of run T5 (`make views` at the tile), with a clock tree step
of its own (``flow/pip_array_cts.tcl``, which replaces the tree step of
the clock tree stage and then runs the stage as usual):

1. the tile pins are taken off the clock net, and the stock tree builder
   builds the tree of the top's registers and clock gates;
2. the tile pins get a branch of their own: an H-tree of seven buffers
   along the north band, at the ends of the channels, every path with the
   same buffers and wire lengths (a second run of the tree builder in one
   session stops in its characterization, CTS-0065);
3. every early branch gets a chain of SLVT delay cells ahead of its clock
   gate or register, round by round on a legal placement, until its
   registers arrive with the latest branch; the tile branch gets a chain
   at its root until the tiles' boundary registers arrive with them too.
   The boundary registers take 210 ps from the tile pin at SS, measured on
   the routed tile with its pin driven by the tree's buffer (213.5 ps on
   average for the 532 capturing registers of the context, 207.3 ps for
   the 531 launching ones);
4. the tree's cells are locked, so that later legalizing leaves it as
   balanced.

Lines from the log (``build/pip_array/cts/cts.log``)::

    top tree: tile pins from 211.4 to 212.9 ps
    top tree: 94 branches, latest 527.8 ps; target 527.8 ps at the registers, 317.8 ps at the tile pins
    top tree: 161 delay cells; branches from 518.3 to 537.0 ps, tile pins from 318.1 to 319.7 ps
    top tree: 825 cells of the tree locked in place

Arrivals at SS and FF after the stage, read on its database with the
placement's wire estimate (mean of early and late arrival):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS (ps)
     - FF (ps)
   * - tile clock pins
     - 8
     - 318.1 to 319.7
     - 198.0 to 199.5
   * - ingress (``link_data``)
     - 512
     - 522.4 to 537.3
     - 352.6 to 365.9
   * - egress delay and merge (``u_egress``, ``ctx_out_data``)
     - 2,105
     - 513.1 to 540.1
     - 344.1 to 368.9
   * - instruction and engine retiming, configuration
     - 3,170
     - 518.3 to 538.6
     - 333.4 to 357.8

With the tiles' boundary registers at about 529 ps (pin plus 210 ps),
every top register lies within 16 ps of them at SS, against the 25 ps of
the hand-off rule; the latest register is at 540 ps against 595.

Hold
----

The port budgets count from the mean clock arrival, 527 ps at SS and
349 ps at FF, and the derates are 5% either way, so every input port's
path needs about 50 ps at FF; so do the paths from tile 7 to the egress,
whose tile clocks its boundary registers relatively earlier at FF than
the top's wire-heavy tree does, and the egress delay stages, each behind a
clock gate of its own. After the tree, 8,074 endpoints missed hold, by
74.2 ps at worst.

* With the tile's hold margin of 15 ps, the repair put 10,861 hold cells
  in, 1,904 of them in the east zone and 1,722 in the bands of tile 7. The
  east zone went from 56% to 71% of its area. Global routing then ran more
  than 35 minutes in its overflow rounds and was stopped.
* With 5 ps kept, it still put 9,448 in, 1,934 in the east zone, 1,450 of
  those on the egress delay stages.

So hold repair is off at the top in this pass (``REPAIR_HOLD = 0``): the
sign-off run shows what that leaves. With it off, setup after the tree
stage was +19.4 ps and hold -74.2 ps.

Global route
------------

With three overflow rounds instead of twenty, global routing took 31 s and
the stage 4 minutes, and ended at setup +21.4 ps and an overflow of 1,804
(M4 1,351, M3 420). Of it, about 1,300 came from ten nets of the stock
tree's trunk, which run straight between buffers placed at the tiles'
mid-height in the channels, so across the tiles, where the top has no
horizontal layer.

Detailed route
--------------

The router stopped at once in pin access (DRT-0073, no access point for
``g_tile[0].u_tile/cfg_addr[0]``): the tiles sat 6 nm off the 0.048 um
grid of the M4 and M5 tracks that carry their pins, since 9.99 um is not a
multiple of it. All 12,712 tile pins were off track.

What changed for the next run (A5)
----------------------------------

* Each tile's corner lies on the 0.048 um grid (``FLOORPLAN_TILE_GRID``),
  6 nm west and south of before, and the halo over and under the tiles is
  0.264 um, so the rows beside them stay whole. A check on the floorplan
  found all 12,712 tile pins on track.
* Ten overflow rounds in global routing, so that the trunk's nets find
  their way round the tiles through the bands.

A trial that moved every buffer of the stock tree's trunk lying beside
the tiles to the nearer band, keeping its x, took the latest branch from
527.8 ps to 625.6 ps (and the tile pins to 413 ps), over the 595 ps
budget, and was dropped.
