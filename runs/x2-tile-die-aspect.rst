=================================
X2: the tile's die at aspect 1.6
=================================

The requirement asks for a tile 1.6 times as tall as it is wide. The
floorplan applied that aspect to the core, so the die, with its 1.08 um
margin for the pins, stood at 1.586 (75.600 um by 119.880 um), and the
floorplan check measured the core within 0.02, which passed.

The aspect now applies to the die. Its width is the nearest multiple of
0.432 um, which holds whole sites (0.054 um) and keeps the tiles' corners
on the top's M4 and M5 tracks (0.048 um) at a pitch of the width plus a
4.32 um channel; the core's height is the next whole row above 1.6 times
that width. The floorplan check measures the die, within 0.005.

::

    floorplan: scanned cell area 4120.6 um2, core 73.008 x 118.260 um (8633.9 um2), die 75.168 x 120.420 um
    floorplan: die 651.564 x 140.400 um, 8 tiles at a pitch of 79.488 um

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - X2
   * - tile die
     - 75.600 x 119.880 um, 1.586, 9,062.9 um2
     - 75.168 x 120.420 um, 1.602, 9,051.7 um2
   * - tile core
     - 73.440 x 117.720 um, 8,645.4 um2
     - 73.008 x 118.260 um, 8,633.9 um2
   * - top die
     - 655.020 x 139.860 um, 91,611 um2
     - 651.564 x 140.400 um, 91,480 um2
   * - tile pitch, M7 strap pitch
     - 79.920 um, 9.990 um
     - 79.488 um, 9.936 um
   * - bump map's south-west bump, centred
     - 27.51, 19.93 um
     - 25.782, 20.20 um
   * - tile, clock tree stage after repair: setup at SS, hold at FF
     - +1.6 ps, -32.4 ps
     - +13.9 ps, +13.2 ps
   * - tile cell area after the clock tree
     - 4,721 um2
     - 4,754 um2
   * - top, east zone after placement
     - 59.9%
     - 58.8%
   * - top, global route (band taps of X1): setup, hold after repair
     - -9.1 ps, -24.0 ps
     - -4.7 ps, -13.7 ps
   * - top, global route overflow
     - 0
     - 0

X2 ran the tile from its floorplan to its abstract and the top from
synthesis to global route on 4 threads (R1: 8 and 7), so its figures are
not those of a run at the flow's thread counts. The tile's floorplan check
on X2's placement passes every item (aspect 1.602 within 0.005), and its
new bad input, the old die on the new core, fails it::

    floorplan_pip_tile_die_aspect: failed as expected: FAIL aspect             die 75.600 x 119.880 um, height 1.586 times the width, FLOORPLAN_ASPECT 1.6; 1.6 within 0.005

The core has 11.5 um2 less area than R1's, so the tile's utilization
rises by about 0.1 points. X2 also found the east zone tap's fault in the
top's clock tree that run record X1 describes; without the fix its global
route read hold at -39.2 ps.

Not run in X2: routing, the ECO, sign-off and the IR maps. The worst
position of the bump map was found on the old die; on the new one its
corner at 8.0 um and 32.40 um has not been analysed on its own. The change
is in the flow from commit ``1464509``, and run R2 is the first full run
with it.
