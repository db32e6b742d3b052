====================================
U1: the tile's hold cells, by cause
====================================

The routed tile stands at 56.1% (R1) and 56.4% (R2) against 54%, and its
hold cells are the largest part of the growth from the scanned netlist.
U1 classified R1's hold cells and tried three attempts at their causes,
judged at the tile's global route on R1's placement, 4 threads. A control
at 4 threads equalled R1's global route database exactly.

Where the hold cells are
========================

All 3,500 of R1's hold cells at the global route are HB4xp67 RVT. The
need is what a path lacked of the 15 ps margin with its hold cells taken
out, at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Need at FF, median (10th to 90th percentile)
     - Cells needed at FF, TT, SS
   * - scan shift, a flop's QN to the next SI
     - 1,816
     - 1.3 ps (-3.9 to 14.9)
     - 1,067, 291, 27
   * - input port to D
     - 1,081
     - 28.8 ps (23.5 to 31.8)
     - 1,081, 1,081, 1,079
   * - flop to flop, D
     - 576
     - 9.0 ps (2.2 to 17.1)
     - 572, 230, 7
   * - ``scan_in`` to the first SI
     - 26
     - 31.4 ps
     - 26, 26, 26
   * - ``scan_en`` to a clock gate
     - 1
     - 3.0 ps
     - 1, 0, 0

The repair takes the cell with the most delay per area, HB4 (46.1 ps for
0.1021 um2 at FF, against HB1's 19.0 ps for 0.0583 um2), however little a
path lacks. The chains were stitched by location before the clock tree:
1,923 of the 2,760 scan links between two clock leaves carried a hold
cell, and 72 of the 2,515 within one leaf.

Attempts
========

1. Hold cells sized to need: after each hold repair at the global route,
   each hold cell takes the smallest HB size that keeps its paths and its
   driver's at the 15 ps margin and setup at 10 ps, and cells that the
   margin no longer needs are removed; the last repair puts back what was
   misjudged (2 cells).
2. Scan chains ordered by clock leaf after the tree: each chain keeps its
   flops and ports and visits them leaf by leaf, nearest first. Leaf
   changes fall from 2,760 to about 750, chain wire grows from 7,426 to
   about 8,300 um, and the global route's usage is unchanged.
3. Input port buffers that are delay cells: an HB4xp67 in place of the
   BUFx2 on the 829 inputs carries most of the 28 ps that each lacks.

.. list-table::
   :header-rows: 1

   * - Run, global route
     - Cells and taps
     - Utilization
     - Setup at SS
     - Hold at FF
     - Hold cells
   * - control (R1)
     - 4,847.2 um2
     - 56.07%
     - +10.3 ps
     - +14.6 ps
     - 3,500, 357.2 um2
   * - 1
     - 4,767.0 um2
     - 55.14%
     - +10.5 ps
     - +14.3 ps
     - 3,769, 277.6 um2
   * - 2
     - 4,742.1 um2
     - 54.85%
     - +10.4 ps
     - +14.1 ps
     - 2,446, 249.6 um2
   * - 3
     - 4,832.8 um2
     - 55.90%
     - +12.9 ps
     - +15.0 ps
     - 3,118, 318.2 um2
   * - 1, 2 and 3
     - 4,662.4 um2
     - 53.93%
     - +14.6 ps
     - +15.0 ps
     - 1,920, 144.5 um2

The three together meet 54% at the global route by 6.1 um2. Routed (105
minutes on 4 threads, 0 violations at the end), the tile's worst hold at
FF read +5.8 ps (R1: +9.5 ps at that stage), on a scan link with no hold
cell (``s1_source[62]`` to ``s1_source[37]``), which read over 15 ps at the
global route; two endpoints are under 10 ps.

What stays open
===============

The attempts ran on R1's outline, not on the 1.6 outline of R2, and their
code is not in the flow yet: the routed tile's hold falls short of the
4 to 6 ps that flat timing at the top takes, so the scan links that cross
leaves need padding after routing before the change can be taken. The
input port delay cells change the tile's timing views (about +27 ps at FF
and +55 ps at SS on the input side), which the top's timing and flat
checks have not seen. Not run: sign-off, the tile's views, the top, the
scan check on the routed netlist. The constraints of the shift mode
leave the SI hold paths untimed in OpenROAD (the clock does not pass the
held clock gates there), so the flow repairs them through its own
constraints; sign-off's treatment of them was not examined here.

Taken into the flow
===================

Commit ``e36d099`` takes the three attempts into the tile's flow on the
1.6 outline, with the registers far from their leaf moved to leaves of
their own when the tree is built. Run R4 is its first full run
(``runs/r4-fourth-clean-run.rst``): its global route read 4,660 um2 of
cells and taps, 53.97% of the core, setup +10.1 ps and hold +15.0 ps.
