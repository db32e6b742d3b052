==============================
A3: egress registers in rows
==============================

Runs A1 and A2 left the egress registers to the placer, which spread each
bit's four registers over the east zone and the bands. Their wires then
crossed the zone's height, and global routing overflowed by 12,969 at the
east end. In this run each egress bit keeps its three delay registers and
its merge register in one row, placed before global placement and held
there through it:

* the east zone takes one bit a row, in the row nearest the bit's pin on
  tile 7, with its output port on the east edge level with that row;
* the lowest 78 and the highest 94 bits go to the south and north bands
  over the east end of tile 7, a few to a row in slots 18 um apart, each
  with its port level with its row.

The bands grew from 6.75 um to 9.99 um, since every band bit's wires cross
the corner between the band and the zone twice. The die is now 655.020 x
139.860 um on the tile of run T5.

The band counts came from trial placements on the tile's placement-stage views, each
judged at global placement and by the placement's global-route estimate:

.. list-table::
   :header-rows: 1

   * - Bands, bits south and north
     - Band height (um)
     - East zone after global placement
     - Estimate's overflow
   * - 86 and 86
     - 6.75
     - 60.7%
     - 3,936
   * - 100 and 100
     - 6.75
     - 55.7%
     - 8,480
   * - 100 and 100
     - 9.99
     - 52.2%
     - 904
   * - 80 and 100
     - 9.99
     - 55.1%
     - 536
   * - 76 and 88
     - 9.99
     - 60.9%
     - not run
   * - 78 and 94 (A3)
     - 9.99
     - 56.2%
     - 227

The top was taken from synthesis to global routing on the tile's
clock-tree-stage views (the routed tile's views were not ready when it
started). Lines from the logs::

    regions: east zone               9.990 um wide,  56.2% of  1289.2 um2
    regions: north band, tile 7      9.990 um wide,  35.6% of   714.4 um2
    regions: south band, tile 7      9.990 um wide,  33.2% of   714.4 um2
    place: 17984 cells without taps, SLVT 0.1% of them
    place: setup at ss, worst 68.3 ps, total 0.0 ps
    Total          2948364        372067           12.62%             4 /  1 / 227
    cts: setup at ss after repair, worst 10.6 ps, total 0.0 ps
    cts: hold at ff after repair, worst 2.0 ps, total 0.0 ps

Every region stayed at or under 60% after global placement (56.2% at
most) and after placement (59.8%), and setup at placement improved from
+9.3 ps (A2) to +68.3 ps.

Clock tree
----------

The tree builder took the tiles' insertion from their views as clock tree
paths, 229 ps at SS, and balanced the top's registers against it. It put
the 33 core clock gates on the same tree as the tile pins, so each gated
branch starts at a tile pin's arrival and adds its own subtree::

    302.9         network latency g_tile[0].u_tile/core_clk
            702.2 network latency g_tile[7].u_engine_retime.rsp_valid_out$_DFF_P_/CLK

The tile pins are reached at about 303 ps and the top's registers between
about 580 and 702 ps, while the tiles' own registers sit at about 303 plus
229 ps. The top's registers therefore miss the 595 ps insertion limit by
up to 107 ps, and the skew between them and the tiles' boundary registers
is far over the 25 ps of design review case DR-13. Repair after the tree
closed setup and hold with 422 hold buffers, most of them between tile 7
and the egress.

Global route
------------

The first global route after the tree, with 20 rounds, overflowed by
7,271, all of it in the two corners beside the east zone::

    Total          2948412        439627           14.91%            131 / 55 / 7271
    global_route: hold at ff before repair, worst -401.9 ps, total -73696.5 ps

The congestion report lists 3,145 of overflow in its items, every one of
them east of x = 560 um:

.. list-table::
   :header-rows: 1

   * - Area (x, y in um)
     - Overflow in the report's items
   * - 620 to 640, 0 to 20 (south corner)
     - 1,492
   * - 620 to 640, 120 to 140 (north corner)
     - 1,025
   * - the rest of x 600 to 655 within 20 um of the die's edges
     - 159
   * - elsewhere east of 560 um
     - 469

The nets there are mostly the hold buffers' and inverters' own nets, the
context bits from tile 7 and the response data of the engine retiming.
The placement estimate (227) had no tree and no hold buffers. The cause
is the clock tree above: the egress registers are clocked 50 to 170 ps
after tile 7's registers, so every path from tile 7 into the egress and
along the delay registers takes hold buffers, and these crowd the corners.

The electrical and setup repair that follows left 8 endpoints at up to
-101.6 ps (the reset into tile 7 the worst), and the hold repair found
2,748 endpoints to mend. The run was stopped there. The top has no
detailed route, no GDS and no sign-off run.

Next
----

The top's registers must be clocked at the tiles' boundary-register
arrival, within 25 ps, and no later than 595 ps. The tree builder does
neither for this top: it hangs the clock gates at the tile pins' level,
and it delays the tree of the 61 ungated registers to the tiles' insertion
on top of that. The next run builds the tree without the tiles' insertion,
so that tile pins, clock gates and ungated registers are all reached at
about 300 ps, and then delays the tile pins and the ungated registers'
branches with delay cells to the gated registers' arrival, about 580 ps.
It is judged at the tree and at global route before detailed routing.

A trial of the first half, the tree built on A3's placement with the
tiles' insertion left out (``-no_insertion_delay``), SS alone, gave these
arrivals::

    tile pins                        313 to 362 ps
    ingress register (link_data)     521 to 532 ps
    egress delay registers           358 to 502 ps
    egress merge (ctx_out_data)      476 to 497 ps
    engine request keys              350 to 484 ps
    configuration pipeline           245 to 296 ps

With the routed tile's own 200 to 223 ps the tiles' registers would sit at
about 515 to 585 ps, so nothing passes 595 ps. The egress delay registers
and the configuration pipeline are still 50 to 300 ps early, and are the
branches that the delay cells have to pad.
