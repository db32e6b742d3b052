===============================
T6: slew ECO on the routed tile
===============================

Run T6 takes the routed tile of run T5 (every stage up to detailed
routing unchanged) through a new ECO stage and on to GDS, views and
sign-off. T5's ECO had turned cells SLVT and left eight pins over the
320 ps slew limit at SS (worst 338 ps, ``_36243_/A2``) whose drivers were
SLVT already. T6 buffers their nets, routes them again and keeps every
other wire.

The eight pins
--------------

The eight pins hang on two nets. Five are loads of ``net2985``, which a
BUFx5 SLVT on the west edge drives to 18 loads spread over 40 by 40 um
(38 fF of wire). The other three are loads of ``_00126_``, the QN of the
scan flop ``crossbar.b_select[17]``, which runs 38 um south to three of its
five loads. The buffer's own output switches in under 150 ps, so that net's
slew builds up in the wire, where a larger driver gains little. The flop,
an SDFHx1, reads 309 ps at its own pin and has no stronger scan twin.

The ECO stage
-------------

The stage (``flow/eco.tcl``) reads the routed database and the parasitics
extracted from it in a session of its own, and turns cells SLVT in rounds
as in T5. It then takes every net with a pin over 300 ps on the extracted
wires (``ECO_SLEW_TARGET``, 20 ps under the limit, so that the nets just
under it gain room too) and repairs those nets alone with
``repair_design`` on the global route's estimates. Every other net is set
dont_touch meanwhile. The extracted slews of these nets read 1.08 to 1.5
times the global route's estimate (338 ps against 229 ps on ``net2985``),
so the repair keeps a 40% margin (``ECO_SLEW_MARGIN``). The new cells are
legalized with every other cell locked, the wires of the nets whose pins
changed or moved are destroyed, and the global route is updated between
``global_route -start_incremental``, called ahead of the edits, and
``-end_incremental``. Detailed routing keeps every other wire. The routed
database is extracted again in a session of its own, the constraints are
read again on those parasitics, and the stage reports slack and slew::

    eco: setup at ss before repair, worst -0.9 ps, total -0.9 ps
    eco: round 1, 18 cells turned SLVT
    eco: 7 nets with pins over 300 ps: net2884 net2985 _00165_ net3536 _00126_ net2768 net1974
    [INFO RSZ-0038] Inserted 11 buffers in 7 nets.
    eco: 19 nets routed again: net8992 net8991 net1974 net3536 net8993 net2985 ...
    eco: net8993, worst slew 120.9 ps on the global route
    [INFO DRT-0199]   Number of violations = 912.
    eco: 0 violations left by the router
    eco: setup at ss after repair, worst 13.3 ps, total 0.0 ps
    eco: hold at ff after repair, worst 9.5 ps, total 0.0 ps
    eco: worst slew after routing 299.0 ps

The buffers are four BUFx16f, two BUFx6f, three BUFx4f and two BUFx3
(2.1 um2 in all). Legalization moved them by 1.2 um at most. The router
cleared the 912 violations of its first pass in nine more passes, in
2 h 22 min on eight threads. On the extracted wires the rerouted nets
reach 185.3 ps at most (``_34493_/B2``, 120.9 ps on the global route,
1.53 times), and the eight pins read 35 to 113 ps. The worst slew of the
tile, 299.0 ps at ``_33717_/A1``, is on a net that the ECO left alone.

The first attempt at the stage stopped in the router's third pass, about
an hour in::

    [ERROR DRT-1231] Pin s3_ptr\[3\]$_DFF_P_/SI does not have access point

That scan net (``net7447``, 20 um from the nearest new buffer) was not
changed by the ECO. Pin access had found a preferred access point for
every one of the 117,575 signal pins, this one among them, but a later pass
ripped the net up near the ECO's violations and did not find it. Its
wires are now destroyed with the changed nets' (``ECO_REROUTE_NETS``), and
the second attempt routed clean. The whole stage took 2 h 32 min.

T5's failed ECO
---------------

T5's first buffering ECO marked 1,741,688 violations in the router's first
pass. Its script was not kept. Each way of starting the route that would
reach the whole tile was tried on T5's routed database, and the router's
count read after the first tenth of its first pass:

.. list-table::
   :header-rows: 1

   * - Start of the route
     - Router
   * - extraction in the same session, which drops the router's 64,225
       patch shapes from every net
     - 0 violations
   * - a full ``global_route``
     - 0 violations; the global router leaves routed nets alone, and the
       router reads the same 381,436 guides as T5's route
   * - ``optimize_mirroring``, as after the placement stages (6,966 cells
       flipped under their wires)
     - 0 violations
   * - T5's final database, with fill
     - 0 violations
   * - every guide removed
     - stops at once: ``[ERROR DRT-0626] Guide loading failed``
   * - ``detailed_placement`` with no cell locked
     - moves no cell on the legal database
   * - T6's incremental start
     - 912 after the whole first pass

None of them comes near T5's count, which is 83 times that of T5's own
first pass from nothing (20,942). The cause of the 1.7 million is not
found, and these starts are ruled out.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5, after its ECO
     - T6
   * - Setup WNS at SS (ps)
     - +14.1
     - +13.3
   * - Hold WNS at FF (ps)
     - +9.5
     - +9.5
   * - Pins over 320 ps slew at SS
     - 8 (worst 338.0 ps)
     - 0 (worst 299.0 ps)
   * - The eight pins (ps)
     - 324.6 to 338.0
     - 35.2 to 113.1
   * - Violations left by the router
     - 0
     - 0
   * - Cells and taps (um2)
     - 4,771.0
     - 4,773.1
   * - Instances without fill
     - 32,070
     - 32,081
   * - Utilization
     - 55.2%
     - 55.2%

Setup lost 0.8 ps. The worst path is the same one
(``s1_rotate[1]`` to ``branch_table.conditions[6]``), and its net from
``_27936_/Y`` took 0.1 fF more from the rerouted wires around it (slew
69.1 to 70.7 ps). Turning ``_27936_`` SLVT on the same wires gives
+17.1 ps (scratch timing on T6's database), but the stage runs its SLVT
rounds before the buffers and the route, so it did not.

Timing in the ECO and final stages
----------------------------------

The port budgets in the constraints refer to the register nearest the
mean clock arrival, which is picked when the constraints are read. The ECO
stage had read them before the parasitics. It now reads the extracted
parasitics first, and reads the constraints again after the second
extraction, as the final stage does::

    eco: mean clock arrival after repair, 225.8 ps at ss, 139.8 ps at ff
    eco: setup at ss after repair, worst 13.3 ps, total 0.0 ps
    eco: hold at ff after repair, worst 9.5 ps, total 0.0 ps
    final: mean clock arrival after routing, 225.8 ps at ss, 139.8 ps at ff
    final: setup at ss after routing, worst 13.3 ps, total 0.0 ps
    final: hold at ff after routing, worst 9.5 ps, total 0.0 ps

The figures agree to the 0.1 ps that the stages print.

Where the tile's area went
--------------------------

The outline allowed 13% growth of cell area from the scanned netlist
(4,120.6 um2, 26,056 cells) to the routed tile, for 54%. T5's routed tile
has 4,771.0 um2 of cells and taps, 15.8% more, and 55.2%. A scratch
script compared the cells of T5's stage databases with the netlist by
name and master; the flip-flops count as their scan twins throughout.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Floorplan and global placement
     - Placement
     - Clock tree
     - Global route
     - Total (um2)
     - Of the netlist
   * - Taps and end caps
     - 1,310
     - +38.2
     -
     -
     -
     - +38.2
     - 0.9%
   * - Clock tree buffers, loads and clock gates
     - 538
     -
     -
     - +113.2
     -
     - +113.2
     - 2.7%
   * - Hold cells
     - 3,600
     -
     -
     - +328.7
     - +38.7
     - +367.4
     - 8.9%
   * - Repair buffers, slew and capacitance
     - 2,379
     - +252.2
     - +0.2
     -
     - +10.7
     - +263.2
     - 6.4%
   * - Repair buffers, setup
     - 3
     -
     -
     -
     - +0.4
     - +0.4
     - 0.0%
   * - Port buffers
     - 1,505
     -
     - +109.7
     -
     -
     - +109.7
     - 2.7%
   * - Netlist cells upsized
     -
     -
     -
     - +0.1
     - +0.1
     - +0.2
     - 0.0%
   * - Synthesis buffers and ties removed
     - 3,321
     - -241.9
     -
     -
     -
     - -241.9
     - -5.9%
   * - All
     -
     - +48.5
     - +109.9
     - +442.0
     - +49.9
     - +650.4
     - 15.8%

Detailed routing adds no cell, and no cell falls outside these kinds.

Hold cells are more than half of the growth: 3,600 HB4 cells, 3,221 of
them from the repair after the clock tree, for 4.2 points of utilization.
Placement's electrical repair and the removal of synthesis buffers nearly
cancel. The plan's 13% would have left 114.7 um2 less, 1.3 points.
T6's eleven buffers add 2.1 um2.

Sign-off
--------

A full ``signoff run`` with ``--record`` at SS, TT and FF in both modes
first ended on the pending row of the eight pins alone::

    FAIL  electrical   13 of 14 items passed, 230 s
            fail pending/*: nothing fails under the pending row pip_tile:electrical: remove the row

With the row removed, a second full run wrote the tile's figures to
``runs/signoff.csv`` and ended::

    SIGNOFF PASS pip_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures from the report::

    setup_slack_ns 0.013274       hold_slack_ns 0.011288
    clock_latency_ns 0.2258       clock_skew_ns 0.0360      clock_slew_ps 56.2
    utilisation_pct 55.21         placed_cells 30771        registers 5303
    power_mw 27.59                ir_drop_pct 0.384         drc_violations 0

Open and not checked
--------------------

Setup came out 0.8 ps under T5's +14.1 ps, against the aim of losing
none. The SLVT swap that would take it back was tried on the extracted
wires only (above), not in the stage.

The cause of T5's 1.7 million violations is not found (above).

The project's own checks that ran on T6's final database all passed: the
SLVT share (7.7% of 30,771 cells), scan shift (16 chains, 5,303 flops),
unknown outputs after reset, flat timing of the tile alone at SS and FF
in both modes (func setup +13.3 ps at SS, hold +11.3 ps at FF), and
insertion and skew (250.2 ps, 36.0 ps, hand-offs -11.7 to +1.4 ps). The
floorplan check reads the placed database, which T6 did not change, and
the IR phase check was not run again.

The top was not routed or signed off on T6's views, which replace T5's.
The layout picture was not redrawn, since eleven buffers and nineteen
nets do not show at its scale.
