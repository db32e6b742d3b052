===================================================
X1: a clock buffer above each tile's pin, band taps
===================================================

Run R1 left four clock hand-offs over 25 ps at SS. Its tile clock pins
arrived at 272.3 to 294.4 ps, because each trunk leaf drove two tile pins
40 um to either side and was delayed as one branch. Tile 1's pin also
arrived 10 ps after tile 0's on the same net: the global router gives the
clock layers only to nets that drive other clock cells, and it laid that
branch on M2.

Each tile clock pin now has a buffer of its own in the north band above
the pin (``tile_clock_pin_N``), so the leaves' nets drive clock cells and
take the clock layers, and each tile's branch gets its own delay chain
and its own flavour turns in the ECO.

Trial X1 ran the top's clock tree and global route stages of commit
``a2ac2d5`` with the change, on R1's placed database and the tile's R1
abstract, on 7 threads (9 minutes).

.. list-table::
   :header-rows: 1

   * - Figure, at the clock tree stage on the global route's wires (SS)
     - R1
     - X1
   * - tile pins before the delay chains
     - 223.3 to 237.2 ps
     - 244.4 to 252.6 ps
   * - tile pins after the delay chains
     - 279.8 to 298.7 ps
     - 277.1 to 288.2 ps
   * - top branches after the delay chains
     - 481.7 to 501.8 ps
     - 483.3 to 504.8 ps
   * - delay cells
     - 381
     - 388
   * - global route: hold at FF before repair, worst and total
     - -86.8 ps, -120.6 ns
     - -74.6 ps, -70.2 ns
   * - global route: setup at SS and hold at FF after repair
     - -9.1 ps, -24.0 ps
     - -11.7 ps, -3.3 ps
   * - global route overflow
     - 0
     - 0

The residual spread at the pins is under half the shortest delay cell
(HB1xp67 SLVT, 19 ps), which the ECO's flavour turns take down on the
extracted wires. The hand-offs themselves are measured only on a routed
and extracted top, which X1 did not reach; the next full run measures
them.

Band taps at the zone's ends
============================

Trial X2 (the tile at a die of aspect 1.6, run record X2) showed a second
weakness of the tree. Every top sink east of 3.5 tile pitches hung from
the east zone's tap, the north and south band clock gates over tile 7's
east half among them, and the tree builder clustered them with the zone's
own gates. In X2 it put the gate of egress delay stage 2 on a leaf at
(614.3, 130.7) um among the north band's gates, 60 um from the gate at
(648.3, 77.2) um. That branch arrived 85 ps after stage 1's at FF (409.9
against 324.5 ps), the latest branch at SS rose to 524.9 ps, and the
global route's repair left hold at -39.2 ps.

Only the zone's own sinks now hang from its tap. The band sinks over the
outer half of an end tile get band taps at the zone's north and south
ends, the south one behind a buffer of its own at the north end, as the
outer channels' south taps have. A first attempt that hung them from the
outer channel's band taps instead (40 to 120 um of band) made the latest
branch 589.1 ps on X1's placement and 609.0 ps on X2's, and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure, global route stage
     - X1
     - X1 with band taps
     - X2
     - X2 with band taps
   * - latest branch before the delay chains (SS)
     - 492.4 ps
     - 495.0 ps
     - 524.9 ps
     - 490.4 ps
   * - branches after the delay chains (SS)
     - 483.3 to 504.8 ps
     - 486.4 to 513.1 ps
     - 515.7 to 541.1 ps
     - 482.3 to 502.1 ps
   * - tile pins after the delay chains (SS)
     - 277.1 to 288.2 ps
     - 283.4 to 291.9 ps
     - 314.0 to 322.4 ps
     - 274.0 to 287.6 ps
   * - setup at SS after repair, worst and total
     - -11.7 ps, -17.9 ps
     - -2.9 ps, -4.6 ps
     - +17.5 ps, 0
     - -4.7 ps, -8.7 ps
   * - hold at FF after repair, worst and total
     - -3.3 ps, -23.8 ps
     - -17.7 ps, -1,315.5 ps
     - -39.2 ps, -6,492.9 ps
     - -13.7 ps, -1,614.8 ps
   * - overflow
     - 0
     - 0
     - 0
     - 0

X1's runs were on 7 threads, X2's on 4. Hold after the global route's
repair on X1's placement is worse with the band taps (-17.7 against
-3.3 ps); the ECO's repair on the extracted wires takes what is left, as
it took R1's -24.0 ps. Both changes are in the flow from commits
``f53e6b9`` and ``97dcdde``.
