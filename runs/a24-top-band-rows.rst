=====================================================
A24 and A25: band egress slots on every second row
=====================================================

Runs A19 to A23 (``a19-top-corner-trials``) left the top's global route
overflowing at the band corners over and under tile 7, 131 at the first
route and 254 after the hold repair, wherever the band slots of the
egress stood. A24 spreads the slots over the empty band west of them and
is the first top to reach a global route without overflow. It went on to
detailed routing.

What A22's global route showed
------------------------------

Read from the congestion report after A22's repair and from its database
(scratch scripts, not committed):

- Every one of the 139 gcells over capacity is a horizontal one, over by
  one or two tracks on a capacity of 16 to 20, in the band slots (gcells
  are 0.57 um square). Of the nets through them, about 5.6 a gcell are
  the slots' own register outputs (a merge register's output to its
  port's inverter on the east edge and its scan neighbour), 5.3 the
  placement's buffers of the merge gates' broadcast selects and response
  data, and 4.5 tile 7's context outputs on their way west to slots
  further from the zone.
- Cell area over the band's full height, in 5 um columns: in the north
  band 50 to 88% from x = 590 to 635 um (the three slot columns), and 1
  to 3% from x = 550 to 585 um; in the south band 64 to 86% in the slot
  columns and 12 to 24% west of them.

The slots are blocks of registers on every row, 37 rows tall, with their
inverters, merge gates and the broadcast buffers packed round them, and
every horizontal track through them carries their own wires as well as
those of the slots further west. The band beside them was empty.

Change
------

Each band column now takes every second row of the band, neighbouring
columns offset by one row, so that a column's registers stand on the rows
that the next column's wires pass on (``FLOORPLAN_EGRESS_BAND_ROW_STEP =
2``, ``flow/pip_array_egress.tcl``). With 37 rows, a column holds 18 or 19
bits, and the north band's 94 bits take six columns, the south band's 78
five. Two column pitches were run side by side, each in a build folder of
its own with a copy of run T7's tile stages up to its abstract, seven
threads each, from the floorplan to the global route:

- A24: columns 12 um apart, from x = 632 um (tile 7's east edge less one
  pitch) to 572 um (commit ``d3f1e70``);
- A25: columns 18 um apart, as before, reaching 36 um further west
  (``d3f1e70`` with ``FLOORPLAN_EGRESS_BAND_PITCH = 18``).

Results
-------

.. list-table::
   :header-rows: 1

   * -
     - A21 / A22
     - A25 (18 um)
     - A24 (12 um)
   * - Overflow of placement's global route (five rounds)
     - not kept
     - 342
     - 0
   * - First global route overflow
     - 131
     - 136
     - 0
   * - Global route after the repair
     - 271 / 254
     - not read
     - 0 (no congestion report; a fresh route of the repaired database: 0)
   * - Mean clock arrival after the tree, SS / FF
     -
     - 541.3 / 346.7 ps
     - 483.8 / 311.7 ps
   * - Setup at SS before / after the repair
     - -71.7 ps / -16.1 (A21), -15.9 (A22)
     - -91.8 / -13.2 ps
     - -48.8 / -8.2 ps (-16.1 ps in all)
   * - Hold at FF before / after the repair
     - -86.2 ps / -12.0 (A21), -14.5 (A22)
     - -111.9 / -27.3 ps
     - -66.3 / -3.5 ps (-29.8 ps in all)
   * - Cells without taps, hold cells
     - 26,220 / 24,477; 6,739 / 4,997
     -
     - 23,870; 4,325 (441.4 um2), 243 of them in the bands at x 605 to
       645 um
   * - Stage times (floorplan, grid, global placement, placement, tree,
       global route)
     -
     - 29, 110, 294, 263, 576, 484 s
     - 27, 111, 281, 270, 394, 465 s

A25's wider pitch took the slots' wires 36 um further west and its
placement's route overflowed more than A21's first route; it was stopped
in its repair. A24's hold misses after the repair are between egress
delay registers (``delay_data[592]`` into ``delay_data[1104]``, -3.5 ps
at FF), which the repair leaves out; its setup misses are the engine
response valid registers of tiles 2 and 0 (-8.2 and -8.0 ps at SS), the
class of the response clock gates (``pip_array:slack``). Both go to the
ECO stage. The picture ``pictures/pip_array_global_route.png`` is A24's
global route stage: the orange columns over and under tile 7 are the band
slots.

Detailed routing
----------------

A24's detailed route ran with ``make`` on seven threads, on the tile's
abstract, with the global route above. Violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 9,106
     - 2,063
     - 1,780
     - 272
     - 120
     - 75
     - 54
     - 51
     - 47
     - 47
     - 45
     - 45
   * - Minutes
     - 21.3
     - 32.5
     - 11.8
     - 8.1
     - 3.8
     - 2.4
     - 6.6
     - 1.7
     - 1.7
     - 1.3
     - 1.5
     - 1.5

Passes 12 to 20, the router's stubborn-tile passes and the last ones:

.. list-table::
   :header-rows: 1

   * - Pass
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
   * - Violations
     - 12
     - 11
     - 11
     - 11
     - 2
     - 2
     - 2
     - 2
     - 2
   * - Minutes
     - 28.6
     - 0.9
     - 0.6
     - 0.6
     - 11.2
     - 1.1
     - 0.3
     - 2.6
     - 0.3

Pin access before the first pass took about two minutes, and the stage
2 h 23 min (8,576 s) in all, against A12's 2 h 49 min for 8,150
violations after its first pass and seven left after its 21st. The route
is capped at 20 passes (``ROUTE_END_ITERATION``). The router's report
lists the two that are left, both shorts to VDD on M3, at the same x in
both bands beside the east zone::

    violation type: Short
        srcs: net:_07328_ net:VDD
        bbox = (637.8480, 130.1230) - (637.8660, 130.1570) on Layer M3
    violation type: Short
        srcs: net:net1118 net:VDD
        bbox = (637.6320, 4.3030) - (637.6500, 4.3370) on Layer M3

The top's ECO stage turns flavours and routes nothing, so these two
stay in the routed database; rerouting those two nets is the next
step, as an ECO stage of its own.

ECO, final stage and GDS
------------------------

The ECO stage first failed after its third session: each round of the
stage runs in a session of its own and hands on to the next, and a
session that had handed on then ended with ``return`` outside a
procedure, which OpenROAD counts as an error, so make deleted the
database that the last session had written. A12's ECO had never turned
cells in more than one round of that code. The sessions now ``exit``
once the next one has ended (commit below), and the stage ran again
(331 s; final stage 95 s, GDS 27 s), on the routed tile's views:

.. list-table::
   :header-rows: 1

   * - On the extracted wires
     - Setup at SS
     - Hold at FF
   * - ECO stage, before its repair
     - -7.7 ps, one endpoint
     - -20.9 ps, -938.6 ps in all
   * - After balancing the clock branches (401 delay cells turned
       slower; branches 469.9 to 531.3 ps at SS)
     - +7.7 ps
     - -21.0 ps, -485.0 ps in all
   * - After two rounds of cells (13 turned)
     - +7.7 ps
     - -16.5 ps, -457.9 ps in all
   * - Final stage
     - +7.7 ps
     - -16.5 ps, 20 endpoints in its report

The final stage's hold misses are engine response input ports into the
response registers of tiles 7 and 6 (``eng_rsp_valid[7]`` into tile
7's ``rsp_valid_out``, -16.5 ps; ``eng_rsp_data[447]`` into tile 6's
``rsp_data_out[63]``, -12.1 ps): the balancing turned the early
branches' delay cells slower, so these registers are clocked later
than at global route, where the repair had met their hold. The final
stage reads a utilization of 83.9% of the core with the tiles counted
(76,529.5 of 91,182.2 um2).

Sign-off
--------

``signoff run signoff/pip_array.toml -j 9 --record`` on A24's final
database and GDS, with the tile's routed views and T7's tile sign-off
run (commit ``af62310``), 50 min 58 s of wall clock::

    SIGNOFF FAIL pip_array (not signed off): 23 passed; failed: ir, levels; open: routing, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

- ir and levels failed only on their pending rows, under which nothing
  failed any more, and the rows are removed. The static drop at the
  workload, from the check's voltage tables: 8.1 mV on VDD (1.16%, at
  tile 7, 607.2, 68.7 um) and 9.6 mV on VSS (1.37%, at an egress clock
  buffer in the north band, 617.3, 134.7 um), against 1.6%; A12 read
  3.78% and 6.55% on the old grid.
- slack: setup met at every corner (+6.9 ps at SS); hold missed at 89
  of 18,299 endpoints at FF (-15.4 ps, -374.4 ps in all), 9 at TT and 40
  at SS (-10.9 ps), in func and shift alike, at engine response and
  instruction inputs into their registers (see the ECO section). A12
  missed hold at 1,585 endpoints at FF, worst -73.8 ps.
- clocks: the port registers' distance from the mean arrival passes at
  every corner (A12 missed it by up to 7.6 ps); 7 of 5,878 clock pins
  are over the slew limit at TT, worst ``link_data[511]`` at 63.5 ps
  against 60.
- routing and lvs: the router's two shorts to VDD on M3, one short net
  in LVS.
- drc: passed in the 185 of 924 windows that the deck ran on.

The run wrote its figures to ``runs/signoff.csv`` (setup +6.9 ps, hold
-15.4 ps, 242,830 um of wire, 244.88 mW, 39,842 timed endpoints).
