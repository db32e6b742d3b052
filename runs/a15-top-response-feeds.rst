===============================================
A15: response feeds over the last tile, trials
===============================================

The top from its floorplan to global route on the tile of run T6 (its
abstract and clock tree stage models), seven threads, scratch builds, flow
of commit ``363ab55``. Run A14 had left 80 of overflow at its first
global route, all at the corners where the bands over and under tile 7
meet the east zone. A15 tried one cause of it, and trials A15b and A16
asked what the egress hold repair and the band copies of the egress clock
gates cost on the same floorplan. None of them was routed in detail.

What crosses the corners
------------------------

Counted on A14's global route, from the pins of every net with a pin in
the band that spans the line x = 635 um (north band) or 628 um (south
band)::

    north band, x = 635 um: 290 nets
       94 tile 7 pin to band slot (link_data)
       94 band slot to output port (the register's output or its inverter)
       75 placement buffers with more than three loads, about 60 of them
          in the trees of tile 7's engine response data
       the rest: scan links, clock nets of the band copies, valid
    south band, x = 628 um: 78 tile 7 pin to slot, 78 slot to port, 42
       engine response nets and their buffers, clock nets

Each band bit's two wires are the floorplan's. The response data come
from tile 7's engine response registers in the south band and go to the
merge gates of every egress bit, in the zone and in both bands. Their
buffer trees were placed in the zone, so the branches to the north band
climbed the zone and turned west through the north corner.

A15: the response nets fed over the tile
----------------------------------------

Each of the 64 response nets that reach a north band merge gate gets a
buffer in the top two rows of the south band and one in the bottom two
rows of the north band, both within the last 50 um of tile 7, joined by
a wire that repair leaves alone and that runs up over the tile on M7
(``flow/pip_array_egress_feeds.tcl``)::

    egress: 64 response nets fed over the last tile
    regions: east zone   9.996 um wide,  55.9% of  1289.3 um2   (global placement; A14 56.2%)
    regions: east zone   9.996 um wide,  59.0% of  1289.3 um2   (placement; A14 60.0%)
    Total          2894484        404438           13.97%             6 /  0 / 160
    (M2 98, M4 59, M6 3)

.. list-table::
   :header-rows: 1

   * - First global route, overflow by corner
     - A14
     - A15
   * - North band, x 620 to 640 um
     - 69
     - 27
   * - South band, x 620 to 640 um
     - 18
     - 99
   * - Total
     - 80
     - 160

The north corner lost most of its overflow, and the south corner took
five times more. The sending buffers stand in the south band's top rows
in the order of their north band loads, and the response registers, which
global placement puts near the zone (x 622 to 643 um), now reach them
westward through the south corner: 42 buffered response nets cross
x = 628 um there against 18 in A14. The response data must cross one of
the two corners on the way from the south band's east end to the north
band's merge gates, and the feeds only moved them. The zone gained a
point of room (59.0% against 60.0% after placement), since the response
trees no longer stand in it.

After the stage's hold repair (egress left out, 2,672 hold cells),
setup read -20.3 ps at SS and hold -51.0 ps at FF, at the egress.

The feeds are taken out again in the commit that adds this record.

A15b: the egress in the hold repair
-----------------------------------

The global route stage on A15's clock tree, with no register left out of
hold repair::

    [INFO RSZ-0046] Found 7444 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4788 hold buffers.
    legalized HPWL         219017.1 u   (before the repair)
    legalized HPWL         249673.2 u   (after it, +14%)

The egress took 2,131 hold cells more than A15, about four for each of
its endpoints with a miss, legalization moved cells up to 24.5 um, and
the global route after the repair was stopped after 20 minutes, as in
run A13 (+15%).

The egress's first stage at the clock tree stage
------------------------------------------------

The worst hold path into the first delay stage on A15's clock tree, on
the placement's estimate, zone bit 107 (launch early, capture late)::

                                      SS       FF
    tile_clock_east_2/Y            147.2     92.9   last common buffer
    launch: delay cell, trunk leaf,
            tile pin, tile model   349.5    215.2   FF/SS 0.62
    capture: register feed, zone
            feed, zone tap, tap
            tree, gate, gate tree  344.6    232.3   FF/SS 0.67
    slack                           -8.9    -31.1

Balanced at SS, the capture side is the later one at FF by 17 ps, since
its first three buffers drive long wires (the feed towards the zone, the
zone's 65 um from its north end to its middle tap, and the tap's own
net), which shrink by 0.72 from SS to FF against 0.59 to 0.62 for the
tile's model and the buffers. The 5% derates on the 340 ps that the two
sides do not share add about 34 ps at SS and 22 ps at FF. The timing
models in these stages are the tile's abstract models, from its clock
tree stage.

A16: no band copies
-------------------

The grid stage without ``flow/pip_array_egress_gates.tcl``, on A15's
floorplan, otherwise as A15 without the feeds::

    regions: east zone   9.996 um wide,  60.0% of  1289.3 um2   (placement)
    Total          2894480        392199           13.55%             6 /  0 / 71

.. list-table::
   :header-rows: 1

   * - First global route
     - A12
     - A14
     - A16
   * - Grid
     - A12's
     - run G1's
     - run G1's
   * - Band copies of the egress gates
     - no
     - yes
     - no
   * - Overflow, north and south corners
     - 28 in all
     - 69, 18 (80 in all)
     - 49, 22 (71 in all)

On the new grid the copies cost 9 of overflow, against about 40 on A12's
grid (run A13), and the new grid's band straps the other 43 over A12.

What stays open
---------------

The corners carry each band bit's two wires and the response data, and
neither the copies nor the feeds change that. The egress hold needs
delay that the east zone has no room for, about four cells an endpoint
when the repair works on the egress as built. Neither trial was routed
in detail.
