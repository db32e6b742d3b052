=====================
T2, T3: tile placement
=====================

The tile was taken through floorplan, supply grid, scan swap, global
placement, 16-chain stitching, repair and detailed placement at the slow
corner with the flow's constraints (scan enable free, ideal clocks, 5%
derates and 27 ps of setup uncertainty).

At four slots (T2) the scanned area was 3,775 um2, giving a core of
68.418 x 109.620 um. Setup met with 59 ps to spare. The worst paths ran
from the shift-mask rotate amount through the rotate, mask, flag and
condition select into the condition register (S2).

At five slots (T3), from ``placement`` and ``floorplan`` logs::

    floorplan: scanned cell area 4120.6 um2, core 71.442 x 114.480 um (8178.7 um2), die 73.602 x 116.640 um
    Design area 4284 um^2 52% utilization.
    place: 26595 cells without taps, SLVT 6.8% of them
    place: setup at ss, worst 25.2 ps, total 0.0 ps
    place: hold at ff, worst -0.4 ps, total -9.8 ps

The worst setup paths are now in the merge (S4), from the registered
destination and execute bits to the output register::

    Startpoint: merge.dest[21]$_DFF_P_
    Endpoint: ctx_out_data[43]$_DFF_P_
                                  25.2   slack (MET)

Global routing after placement shows no overflow, with M3 the busiest
layer at 64.6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 slots
     - 5 slots
   * - Core (um)
     - 68.4 x 109.6
     - 71.4 x 114.5
   * - Placed utilization
     - 53%
     - 52%
   * - Setup WNS at SS (ps)
     - +59.0
     - +25.2
   * - Hold WNS at FF, before the tree (ps)
     - -0.2
     - -0.4
   * - SLVT share of cells
     - 7.2%
     - 6.8%

Not run: clock tree, routing, DRC and any sign-off timing. The hold
figures have ideal clocks and no repair, and are not a result.
