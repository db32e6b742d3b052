=========================================================
A19 to A23: the band corners beside the east zone, trials
=========================================================

Run A17's global route overflowed 130 at its first route and 214 after
the hold repair, almost all of it where the bands over and under tile 7
meet the east zone. Two causes were read off A17's global route, and
each was tried in a run of its own to the first global route. Neither
helped, and both changes are reverted. Run A21, the flow without them on
the tile's abstract, is the baseline that A20 is measured against, and
it went on to detailed routing.

What A17's global route showed
------------------------------

Counted on A17's global route, from the pins of every net with a pin in
the band that spans the line x = 635 um:

- north band: 94 tile 7 context outputs into the band's first delay
  stage (``link_data``), about 98 nets from a merge register's output to
  its output port's buffer, and 67 from tile 7's engine response
  registers to north band merge gates;
- south band: 78 ``link_data`` nets, about 80 merge register outputs,
  and the response nets to the south band's merge gates.

Tile 7's 64 engine response registers stand in the south corner
(x 620 to 644 um, y 0 to 9 um), beside tile 7's response ports, and each
response bit feeds three or four south band, ten or eleven zone and two
or three north band merge gates.

The overflow after the repair lay most at the gcell column x = 627.0 um
(62 north, 39 south), where band slot 1's west end lies under the M7
strap pair at 626.4 to 628.0 um, whose via stacks from M2 to M7 stand at
every rail; then at 628.7 um (34 north), inside slot 2 at 613.9 um (26
north) and at 632.1 um (26 south). The M7 pairs stand at a pitch of
9.99 um (596.4, 606.4, 616.4, 626.4 and 636.4 um over tile 7).

A19: north band copies of the response registers
------------------------------------------------

Each of tile 7's response registers that feeds a north band merge gate
got a copy in the north band's eight rows next to the tile (x 606 to
626 um), with the same data input, clock and scan enable, so that its
data input runs up over the tile on M7 and the copy drives the north
band's merge gates from inside the band (commit ``cfcf8a0``, reverted by
``4c29526``). Scratch build on A15's floorplan with the routed tile
views of T6, seven threads.

The first global route overflowed 468 (M2 370, M4 78, M6 19): 206 in
the north band at x 620 to 630 um and 260 in the south band at x 620 to
640 um, against 86 and 47 in A17. The copies' data wires and the merge
nets now crowded both corners, the south one most, where the original
registers still feed the zone and the south band. The run was stopped
after its first route.

A20: band slots between the M7 pairs
------------------------------------

Each band slot of the egress delay registers was centred in the gap
between two M7 pairs nearest the place that the plan gives it, with
0.432 um after each band register for its pins; the zone's slots stayed
as they were (commit ``74d2faf``, reverted by ``5637c72``). It ran with
``make`` from a clean build on this session's tile (run T7) and its
abstract, seven threads, the same as A21 below.

.. list-table::
   :header-rows: 1

   * - First global route
     - A17 (views of T6)
     - A20 (abstract of T7)
     - A21 (abstract of T7)
   * - Overflow, layer table
     - 130 (M2 83, M4 40)
     - 345 (M2 277, M4 42, M5 1, M6 25)
     - 131 (M2 91, M4 31, M5 2, M6 7)
   * - North band, x 620 to 640 um
     - 86
     - 111
     - 88
   * - South band, x 620 to 640 um
     - 47
     - 101
     - 41
   * - Over the tiles
     - 0
     - 132, one net over tile 4 at y = 107.7 um
     - 0
   * - Setup at SS before the repair
     -
     - -81.4 ps
     - see below
   * - Hold at FF before the repair
     -
     - -87.5 ps, -124.2 ns in all
     - see below

The corner sums are the congestion report's overflow by 10 um column,
summed over the band's rows; A17's come from its record's report. The
slots moved off the pairs but became longer by their gaps, and the
corners crowded more, not less: the via stacks of the M7 pairs are not
what fills them. A20 was stopped after its first route.

A21: the baseline
-----------------

The flow of commit ``5637c72`` (the same files as ``1976a95``) with
``make``, on the abstract and early timing models of run T7's tile,
seven threads. A17's figures came from scratch builds that took the
routed tile's views at every stage; A21 is the first top that the
flow's own order builds, with the abstract up to detailed routing. Its
first global route (131) equals A17's within one, at the same corners.

What the corners hold
---------------------

A21's hold repair raised the overflow from 131 to 271 (north 192, south
79). A census of its global route database between x = 605 and 645 um
in both bands (a scratch script that follows each hold cell's chain back
to its start and on to its end) found 419 hold cells there, 307 of them
on input ports:

.. list-table::
   :header-rows: 1

   * - Hold cells at the corners, x 605 to 645 um, A21
     - North band
     - South band
   * - Input port to its buffer, and the buffer to its register
     - 90 and 89, ``instr_data`` of tile 7 into ``g_tile[7].instr_q``
     - 64 and 64, ``eng_rsp_data`` of tile 7 into its response registers
   * - Scan paths between egress registers
     - 33
     - 34
   * - Other scan paths (instruction, engine and merge registers)
     - 25
     - 20

Tile 7's 256 instruction ports stand over the tile, about 41 to a 10 um
column from x 575 to 645 um, each above its tile pin, and its 64
response ports under it from 610 to 645 um. Each port's buffer, hold
cells and register stand in the band next to it, and the same columns
hold the first band slot of the egress (x 627 to 634 um). The global
route's guides in the north corner (x 620 to 630 um) cover about eight
times the M2 wiring per um2 of the band at x 560 to 590 um, while M4
and M6 there carry about 3 and 0.6 nets a gcell against a capacity of
about 10 and 7: what overflows is the M2 that the cells' pins need.

A19 and A20 moved cells within the corner or added wires across it, and
both made it worse. Each band egress bit's two wires cross the corner
whatever its registers do; what can leave the corner is cells.

A22: port buffers as delay cells
--------------------------------

Input ports were the largest hold class before repair (2,440 endpoints
at FF in A17, worst -70.3 ps), and the repair put a delay cell on each
side of the port's buffer. In A22 the global route stage turns an input
port's buffer into a delay cell (HB4xp67, RVT) where its path misses
hold and setup at the buffer keeps 100 ps, before the repair, which adds
what is still missing (commit ``9fd0de7``)::

    global_route: 2289 input port buffers turned into HB4xp67_ASAP7_75t_R, 210 kept for setup

The port buffers that feed a clock gate's enable are left out, as
before. A22 ran the global route stage alone on A21's clock tree.

A23: the band slots one pitch further west
------------------------------------------

A23 adds to A22 a start for the band slots two pitches (36 um) west of
tile 7's east edge rather than one, so that the slots stand at x 609,
591 and 573 um and leave the corner's columns to tile 7's ports (commit
``e1ac05f``, reverted by ``62b4387``). It ran from the floorplan and was
stopped during its repair, once its first route was read.

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - A21
     - A22
     - A23
   * - First global route overflow
     - 131
     - 131 (same tree)
     - 283 (M2 232, M4 34, M6 17): north 131 at x 600 to 620 um, south
       65, and 133 on one net over tile 7 at y = 71.3 um
   * - Overflow after the repair, north and south corners
     - 271: 192, 79
     - 254: 178, 75
     - not reached
   * - Hold cells, area, at the corners
     - 6,739, 687.8 um2, 419
     - 4,997, 510.0 um2, 282
     - not reached
   * - Cells without taps, area
     - 26,220, 3,929.2 um2
     - 24,477, 3,817.7 um2
     - not reached
   * - Setup at SS after the repair
     - -16.1 ps, -156.1 ps in all
     - -15.9 ps, -172.3 ps in all
     - not reached
   * - Hold at FF after the repair
     - -12.0 ps, -1,274.1 ps in all
     - -14.5 ps, -1,547.3 ps in all
     - not reached

The hold misses left after the repair in A21 and A22 are at the egress
delay registers' data inputs, which the repair leaves out, the holding
registers (``held_data``, ``held_word``) and the AHB slave's staging
registers (the 40 paths of the stage's hold report, 20 a path group). A22 saved 1,742 hold cells, 26% of
them, and 137 at the corners, but the overflow after the repair fell by
17 only.

A23's first route overflowed more than twice A21's, and at the slots'
new columns: the corner's overflow follows the band slots wherever they
stand. Setup at SS before the repair read -132.6 ps and hold at FF
-68.4 ps (A21 -71.7 and -86.2 ps). Like A20's, its overflow includes one
net that the router took over a tile, where the tiles leave no track
across.

Conclusions
-----------

- The flow keeps A22's delay cells at the port buffers; A19, A20 and A23
  are reverted.
- The band slots are themselves the hot spot: their registers, inverters
  and merge gates, packed four to a row with their wires in and out. Moving
  them moves the overflow (A20, A23); adding cells or wires beside them
  raises it (A19).
- No variant reached a global route without overflow, so none went on to
  detailed routing; A21's route was stopped after eight minutes for the
  same reason.
- Not tried: spreading each band slot's four registers over more rows, so
  that fewer cells share a gcell column; slots of fewer registers at a
  wider pitch.
