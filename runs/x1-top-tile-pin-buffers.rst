=========================================
X1: a clock buffer above each tile's pin
=========================================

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
