=====================================================================
A13: egress clock gate copies, port-fed enables, and the flavour ECO
=====================================================================

The top from its floorplan to global route, on the views of the routed
tile of T5, eight threads, flow of commit ``49ffa0a``. It tried the fixes
that run A12's sign-off called for at the egress, the engine response
enables and the constraints. The run was judged at global route and not
routed in detail: it ended with 89 of overflow and hold open at the
egress. Trials A13b and A13c ran parts of it again with one change each.
The ECO stage, rewritten beside it, was tried on A12's routed database.

What changed since A12
----------------------

1. Each of the egress's four clock gates (three delay stages and the
   merge) is copied at the grid stage into the bands over and under
   tile 7, each copy clocking only its band's registers
   (``flow/pip_array_egress_gates.tcl``). With one gate across the east
   zone and both bands, A12's band registers arrived 20 to 30 ps after
   the zone's.
2. A clock gate enable fed from an input port gets a buffer of its own on
   the port's net, and the nets from the port to the enable are kept
   from hold repair. In A12 a hold cell ahead of a port buffer that also
   fed a response clock gate's enable cost 9 enables up to 12.6 ps of
   setup.
3. Hold repair at global route took the egress registers too.
4. The held registers' exceptions (bounded delay, no hold check) end at
   ``core_clk`` registers only, so their paths within ``fab_clk``, scan
   paths among them, keep their checks.
5. The bands took 80 and 94 egress bits, 2 more than A12 in the south
   band, to bring the east zone under 60% after placement.

The stage logs::

    egress: 8 copies of 4 clock gates
    regions: east zone               9.996 um wide,  59.6% of  1289.3 um2   (place; A12 60.0%)
    top tree: 403 delay cells; branches from 490.4 to 509.2 ps, tile pins from 280.5 to 292.7 ps
    cts: setup at ss after repair, worst 5.5 ps, total 0.0 ps
    cts: hold at ff after repair, worst -62.5 ps, total -149546.4 ps
    global_route: 8 clock gate enables on buffers of their own from their ports
    [INFO RSZ-0046] Found 7225 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 646 hold buffers.
    max displacement           30.2 u
    delta HPWL                   15 %

With the egress in the repair, legalizing the repair's cells pushed cells
along the crowded east zone by up to 30 um and raised the wire length by
15% (A12: 1%). The global route after it was still disabling clock nets'
non-default rules to reduce congestion after 25 minutes, as in trial H1,
and was stopped.

Hold before repair, by kind
---------------------------

``scripts/hold_classes.tcl`` reads the clock tree stage's database on the
global route's wires, as the global route stage does before its repair,
and sorts the hold misses by kind. On A13's tree:

.. list-table::
   :header-rows: 1

   * - Corner
     - Kind
     - Endpoints
     - Worst (ps)
     - Total (ns)
   * - SS
     - input port
     - 2,495
     - -75.4
     - -140.8
   * - SS
     - tile boundary
     - 1,531
     - -52.7
     - -42.3
   * - SS
     - scan, from a tile
     - 131
     - -44.8
     - -1.6
   * - SS
     - scan, between the top's flops
     - 21
     - -70.6
     - -1.1
   * - FF
     - input port
     - 2,483
     - -54.4
     - -82.0
   * - FF
     - tile boundary
     - 1,560
     - -52.6
     - -60.0
   * - FF
     - scan, from a tile
     - 243
     - -52.7
     - -3.1
   * - FF
     - scan, between the top's flops
     - 25
     - -47.4
     - -0.8

No hold miss lies between two of the top's own flops outside the scan
chains, so none is a retiming or egress path between registers of the
same tree. Input ports are the largest class: the port budgets count
from the mean clock arrival with a minimum input delay of 0, and the
capturing registers, later than the mean, with 5% of derate on their
clock paths, need up to 75 ps each. The tiles pad their own inputs the
same way. The tile boundary class is paths out of a tile, through its
timing model, into the top's registers: tile 7's context outputs into the
first egress stage (512 of them), and the tiles' engine requests and
scan outputs into the band registers.

Why the egress misses hold at FF
--------------------------------

The worst egress path at FF on the global route's wires, tile 7's context
output into the first delay stage::

    launch  tile_clock_east_3_3/Y                          161.9   (tile pin, then the tile's own tree)
            u_egress.delay_data[6]$_DFF_P_/D                312.2
    capture register_zone_east/Y                            184.2
            register_tap_e4_zone/Y                          209.8
            top_tree_delay_875732/Y (HB4xp67 SLVT)          307.1
            u_egress.g_delay[0].u_gate.gate_south/GCLK      318.7
            u_egress.delay_data[6]$_DFF_P_/CLK              360.9
            clock reconvergence pessimism                   -11.2
            library hold time                                 5.1
            slack                                           -50.7

The tree balances the egress registers to the tiles' boundary registers
at SS, where both arrive at about 500 ps. The tile's part of that, 210 ps
from its pin, is buffers and clock gates, and shrinks to about 130 ps at
FF (the routed tile's mean arrival: 225.6 ps at SS, 139.6 ps at FF). The
egress branch runs 80 um of zone feed and a band tap's tree and shrinks
less. At FF the first delay stage is clocked about 50 ps after tile 7's
output registers, so those 512 paths need a hold cell each, in the zone
or the bands, which the zone has no room for (item 3 above). Copying the
gates did not change this: the copies balance the zone and the bands
against each other, not against the tile.

Trial A13b: the egress left out of hold repair
----------------------------------------------

The global route stage alone again, with the egress registers left out
of hold repair as in A12, and the enable nets kept from the repair through
the database rather than by name (A13's names, with their escapes, were
not found: ``STA-0361``), flow of commit ``814333e``::

    [INFO RSZ-0046] Found 4762 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 413 hold buffers.
    delta HPWL                    1 %
    Total          2928906        395244           13.49%             4 /  0 / 89
    global_route: setup at ss after repair, worst -21.5 ps, total -90.4 ps
    global_route: hold at ff after repair, worst -58.8 ps, total -25505.9 ps

The global route converged, but the first route's overflow was 89 (M2
53, M4 28, M6 8; A12: 28). Of the overflow that the route after the
repair reported, 69 lay in the north band at x 620 to 630 um and 45 in
the south band at x 620 to 640 um, the corners beside the east zone
where every band bit's wires from tile 7's pins to its slot and from its
slot to its port cross; A12 had 51 and 22 there. The band copies' clock
trees and their enable, test enable and clock nets from the zone add to
that crossing, and the south band took two more bits. The setup misses
were engine response data inputs into tile 6's response registers
behind hold cells (-21.5 ps); no response clock gate enable was among
them. Hold at FF was left at the egress (tile 7 into the first delay
stage, -58.8 ps).

Trial A13c: the bands back at 78 and 94 bits
---------------------------------------------

The run again from the floorplan, with A13b's settings and the bands'
egress bits back at A12's 78 and 94, to tell the copies' share of the
overflow from the two bits'::

    Total          2928753        394913           13.48%             6 /  1 / 69
    (M2 35, M4 26, M6 7)

.. list-table::
   :header-rows: 1

   * - First global route
     - A12
     - A13b
     - A13c
   * - Egress bits in the bands
     - 78, 94
     - 80, 94
     - 78, 94
   * - Band copies of the egress gates
     - no
     - yes
     - yes
   * - Overflow
     - 28
     - 89
     - 69

After its repair A13c read setup -13.6 ps at SS and hold -47.7 ps at FF,
the egress left out (A13b: -21.5 and -58.8 ps).

The two south band bits took 20 of the overflow, and the copies' trees,
with their enable, test enable and clock nets from the zone into the
bands, about 40, all at the same corners. The corners are the open item:
they carry every band bit's two wires, and any structure that adds wires
across them, as the copies do, overflows there.

Trial A14: the copies on the new grid
-------------------------------------

The flow of commit ``cedc342``, with the grid of run G1 (M3 and M6 straps
in the bands, the new M8 and M9 mesh) under A13c's settings, from the
floorplan to the first global route, six threads, on a scratch build::

    regions: east zone               9.996 um wide,  60.0% of  1289.3 um2
    cts: setup at ss after repair, worst 16.2 ps, total 0.0 ps
    cts: hold at ff after repair, worst -81.4 ps, total -142184.0 ps
    Total          2894481        395312           13.66%             6 /  0 / 80
    (M2 41, M4 34, M6 5)

The band straps took 11 more of the first route's overflow than A13c's
69. The stage was stopped there.

Trial: useful skew on the delay stages
--------------------------------------

The tree step of A13b's placement again, with the delay stages' gates set
60, 40 and 20 ps before the registers' target at SS
(``CTS_BRANCH_OFFSETS``), so that the first stage is clocked early enough
at FF for tile 7's outputs and each later stage a little later. The
branches then ran from 443.1 to 508.9 ps, but the hold misses before
repair into the egress stayed at 534 at FF (worst -52.8 ps on the tile
boundary class), and which hops they lay on was not looked into.

Detailed routing was not started: the overflow was two to three times
A12's and hold was open at the egress.

The ECO stage, tried on A12's routed database
---------------------------------------------

``flow/pip_array_eco.tcl`` ran on a copy of A12's routed database:

- It read setup at -12.8 ps and hold at -72.4 ps, as A12's final stage
  and sign-off did (-12.8 and -12.6 ps setup). It had read +15.3 ps in
  A12 because the port budgets, which count from the mean clock arrival,
  were computed before the parasitics were read.
- Clock balancing by flavour turned 376 delay cells slower (SLVT to LVT
  or RVT) in six rounds. The branches went from 433.8 to 515.9 ps at SS
  to 465.7 to 517.9 ps; the earliest left were branches whose chains had
  run out of slower flavours.
- The cell rounds turned 25 cells, and setup went from -8.0 ps after the
  clock balancing to +1.8 ps. Hold at FF went from -72.4 ps to -61.7 ps
  by the clock balancing alone; the hold paths' cells were already RVT
  or were registers.
- Three faults were found on the way and are worked round in the
  script: reading a pin's slack dropped the timer's path ends, so the
  paths are kept by pin name; reading the properties of a port's pin
  stopped the timer (signal 11); and after turning cells, the same
  session's timer read setup 1,276 ps worse than a new session did on
  the saved database, so each round of cells runs in a session of its
  own.

.. list-table::
   :header-rows: 1

   * - Figure (A12's routed database)
     - A12 final
     - ECO trial
   * - Setup WNS at SS (ps)
     - -12.8
     - +1.8
   * - Hold WNS at FF (ps)
     - -72.4
     - -61.7
   * - Hold TNS at FF (ns)
     - -30.3
     - -26.1
   * - Clock branches at SS (ps)
     - 433.8 to 515.9
     - 465.7 to 517.9

Review
------

The copies, the enable buffers and the ECO were reviewed against the
requirements and the specification alone (DR-20 to DR-32 in the design
review). Its faults that were fixed: the enable walk now follows buffers
only, the enable net is named apart from its buffer, branches without a
chain are named by their gate, the cell rounds turn one cell a path by
one flavour and never back, and clock cells are left to the balancing.
Open: a target below the latest branch with late branches turned faster
(DR-20), balancing at FF as well as SS (DR-23), and the equivalence of
twelve gates against four (DR-32), which needs the routed top.

What was not run
----------------

Detailed routing, extraction, sign-off and the own checks of A13. The
enable buffers' effect on A12's nine setup misses was seen at global
route only. The hold classes are on the placement's tree, before repair.
