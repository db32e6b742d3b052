====
Runs
====

Each row is one run that decided something. Slack is in ps at the stage
reached, setup at SS and hold at FF with the flow's constraints. Overflow
is global-route overflow. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - T1
     - tile
     - ``df99fad``
     - synthesis, 4 to 6 slots
     -
     -
     -
     -
     -
     - 3,407 / 3,735 / 4,051
     - :doc:`t1-tile-sizing`
   * - T2
     - tile
     - ``535dc61`` RTL, flow of ``df99fad``
     - placement, 4 slots
     - +59.0
     - 0
     - -0.2
     - 0
     - not run
     - 3,775 scanned
     - :doc:`t2-tile-placement`
   * - T3
     - tile
     - ``df99fad``
     - placement, 5 slots
     - +25.2
     - 0
     - -0.4
     - 0
     - not run
     - 4,284
     - :doc:`t2-tile-placement`

   * - T4
     - tile
     - ``5525b9a``
     - routed, full sign-off
     - +3.2
     - 0
     - +4.8
     - 0
     - 0
     - 4,609
     - :doc:`t4-tile-first-route`
   * - A1
     - top
     - ``5525b9a``
     - placement
     - +59.3
     - 0
     - -0.4
     - 19,169
     - not run
     - about 3,240 with taps
     - :doc:`a1-top-placement`

   * - A2
     - top
     - ``52dcb1a``
     - placement
     - +9.3
     - 0
     - -0.5
     - 12,969
     - not run
     - about 3,240 with taps
     - :doc:`a1-top-placement`

   * - T5
     - tile
     - ``30ec74b``
     - routed, ECO, full sign-off
     - +14.1
     - 0
     - +9.5
     - 0
     - 0
     - 4,771 with taps
     - :doc:`t5-tile-route-eco`
   * - A3
     - top
     - ``30ec74b``
     - global route after the clock tree
     - -101.6
     - -441.2
     - not repaired
     - 7,271
     - not run
     - about 3,250 with taps
     - :doc:`a3-top-egress-rows`
   * - A4
     - top
     - ``4e4187e``
     - global route after the clock tree, then pin access
     - +21.4
     - 0
     - -119.2, not repaired
     - 1,804
     - not run
     - about 3,250 with taps, placed
     - :doc:`a4-top-clock-tree`
   * - A5
     - top
     - ``4e4187e``
     - global route, detailed route unfinished
     - +31.7
     - 0
     - -117.5, not repaired
     - 958
     - 397 after the router's sixteenth pass
     - 3,481 with taps, after global routing
     - :doc:`a5-top-route`
   * - A6
     - top
     - ``caaba7e``
     - clock tree and a global-route probe, trial
     - +14.2
     - 0
     - -74.1, not repaired
     - 648 (three rounds)
     - not run
     - 3,491 with taps, after the tree
     - :doc:`a6-top-shared-trunk`
   * - A7
     - top
     - ``bc5805b``, ECO stage of ``23a3eb1``
     - routed, ECO, GDS, hand-off, full sign-off
     - +47.0
     - 0
     - -120.4, not repaired
     - 42
     - 28 (sign-off), 49 left by the router
     - 3,232, the top's own cells
     - :doc:`a7-top-first-route`
   * - A8
     - top
     - ``23a3eb1``
     - clock tree and global route, trial
     - +1.7
     - 0
     - -82.8, not repaired
     - 32
     - not run
     - 3,491 with taps, after the tree
     - :doc:`a8-top-feeds-offsets`
   * - A9 to A11
     - top
     - ``23a3eb1`` with branch offsets
     - clock tree and global route, trials
     -
     -
     - total at FF -155.0 / -78.9 / -162.7 ns
     -
     - not run
     -
     - :doc:`a8-top-feeds-offsets`
   * - H1, H2
     - top
     - A8's tree stage, scripted repair
     - hold repair and global route, trials
     - +1.6 / -9.1
     -
     - 0 / -68.0 (egress left)
     - not counted
     - not run
     - 9,831 / 7,545 hold cells
     - :doc:`h1-top-hold-repair`
   * - A12
     - top
     - ``4f62942``
     - routed, ECO, GDS, hand-off, full sign-off
     - -12.6
     - -58.3
     - -73.8, repaired save the egress
     - 28
     - 0 in 185 windows (sign-off), 7 left by the router
     - 3,984, the top's own cells, 7,439 of them hold cells
     - :doc:`a12-top-second-route`
   * - A13
     - top
     - ``49ffa0a``
     - global route, stopped in the route after hold repair
     - -66.5
     - -291.4
     - -54.4, before repair
     - not reached
     - not run
     - 646 hold cells, egress included
     - :doc:`a13-top-egress-gates`
   * - A13b, A13c
     - top
     - ``814333e`` (the egress left out of hold repair); A13c with the bands at 78 and 94 bits
     - global route
     - -21.5 / -13.6
     - -90.4 / -19.3
     - -58.8 / -47.7, repaired save the egress
     - 89 / 69
     - not run
     - 413 hold cells (A13b)
     - :doc:`a13-top-egress-gates`
   * - A14
     - top
     - ``cedc342``, scratch build
     - first global route, with the new grid
     -
     -
     - -81.4, after the tree
     - 80
     - not run
     -
     - :doc:`a13-top-egress-gates`
   * - A15, A15b
     - top
     - ``363ab55``, scratch builds, tile of T6
     - first global route with the response feeds; A15b the egress in the hold repair, stopped in the route after it
     - -20.3
     - -132.2
     - -51.0, repaired save the egress
     - 160
     - not run
     - 2,672 hold cells; A15b 4,788
     - :doc:`a15-top-response-feeds`
   * - A16
     - top
     - ``363ab55`` without the band copies, scratch build
     - first global route
     -
     -
     - -64.9, after the tree
     - 71
     - not run
     -
     - :doc:`a15-top-response-feeds`
   * - A17, A18
     - top
     - ``04dc5a4`` (chains grouped by clock gate, egress scan inputs repaired); A18 ``ca633a7``, the zones grouped only; scratch builds, tile of T6
     - global route
     - -19.4 / -21.4
     - -86.3 / -100.0
     - -13.0 / -22.8
     - 130 / 53 first, 214 / 516 after the repair
     - not run
     - 6,276 / 6,813 hold cells
     - :doc:`a17-top-scan-groups`
   * - F1
     - both levels, flat
     - ``fc3946a``, on A12's final databases
     - own flat timing check, func and shift at SS and FF
     - -19.1
     -
     - -73.8, shift as func
     -
     -
     -
     - :doc:`f1-flat-timing-shift`
   * - G1
     - top
     - ``e9ee3f9`` grid on A12's final database
     - grid and bump map, static drop estimate; sign-off ir on that database
     -
     -
     -
     - 111 in a global route of A12's placement (75 on its own grid)
     - not run
     -
     - :doc:`g1-top-grid`
   * - T6
     - tile
     - ``c702d68``, on T5's route
     - slew ECO on the routed tile, GDS, views, full sign-off
     - +13.3
     - 0
     - +9.5
     - 0
     - 0
     - 4,773 with taps
     - :doc:`t6-tile-slew-eco`
   * - V1
     - both levels
     - ``19223d0``, on T6's and A12's final databases
     - hand-off timing at SS and FF; the tile's Liberty against its own timing
     - +13.3 / -12.6
     -
     - +11.3 / -73.8
     -
     -
     -
     - :doc:`v1-handoff-timing`
   * - I1
     - both levels
     - ``cc36aea``, on A12's final database and T6's tile
     - static IR maps and table at 1.25 times the workload, A12's grid and the current one laid afresh
     -
     -
     -
     -
     -
     -
     - :doc:`i1-ir-maps`
   * - T7
     - tile
     - ``1976a95``, clean build folder
     - sign-off: SIGNOFF PASS (27 passed)
     - +11.2 at global route
     - 0
     - +14.0 at global route
     - 21 first, 0 after repair
     - 0 (router)
     - as T6
     - :doc:`t7-tile-clean-build`
   * - A19
     - top
     - ``cfcf8a0`` (reverted), scratch build, tile of T6
     - first global route
     -
     -
     -
     - 468
     - not run
     -
     - :doc:`a19-top-corner-trials`
   * - A20, A23
     - top
     - ``74d2faf``, ``e1ac05f`` (both reverted), tile of T7's abstract
     - first global route
     - -81.4 / -132.6
     -
     - -87.5 / -68.4
     - 345 / 283
     - not run
     -
     - :doc:`a19-top-corner-trials`
   * - A21, A22
     - top
     - ``5637c72``; A22 ``9fd0de7`` (port buffers as delay cells); tile of T7's abstract
     - global route (A21's detailed route stopped after 8 minutes)
     - -16.1 / -15.9
     - -156.1 / -172.3
     - -12.0 / -14.5
     - 131 first, 271 / 254 after the repair
     - not run
     - 6,739 / 4,997 hold cells
     - :doc:`a19-top-corner-trials`
   * - A24, A25
     - top
     - ``d3f1e70`` (band slots on every second row, columns 12 um apart); A25 the same at 18 um; tile of T7's abstract
     - A24 sign-off: SIGNOFF FAIL (23 passed; open: routing, lvs, slack, clocks); A25 global route
     - -8.2 / -13.2
     - -16.1 / -316.8
     - -3.5 / -27.3
     - A24 0 first and after the repair; A25 136 first
     - see record
     - A24 23,870 cells, 4,325 hold cells
     - :doc:`a24-top-band-rows`
   * - T8
     - tile
     - ``864507f``
     - routed, ECO without routing, full sign-off: SIGNOFF PASS
     - +16.7
     - 0
     - +11.2
     - 0
     - 0 (router); clean in 36 of 96 windows
     - 4,809
     - :doc:`t8-tile-slew-margin`
   * - T9
     - tile
     - T8 with layer adjustments
     - detailed route, first pass (stopped)
     - +4.8
     - 0
     - +14.6
     - 0
     - 18,672 after the first pass
     - 4,918 with taps
     - :doc:`t8-tile-slew-margin`
   * - A26
     - top
     - ``a17fc01`` (its ECO stage; the rest as ``864507f``)
     - routed, ECO with delay cells and routing, full sign-off: SIGNOFF PASS
     - +5.8
     - 0
     - +1.8
     - 0
     - 0 (router); clean in 185 of 924 windows
     - 3,773
     - :doc:`a26-top-eco-route`
   * - A27, A28
     - top
     - A26's ECO, every net routed again (A27); with a setup margin on the hold repair (A28)
     - ECO's router (stopped)
     -
     -
     -
     -
     - A27 64 after nine passes; A28 565 after the first, as A26
     -
     - :doc:`a26-top-eco-route`
   * - I2
     - both
     - ``2f480fb``
     - static IR maps of A26 with T8's tile
     -
     -
     -
     -
     -
     -
     - :doc:`i2-ir-maps-a26`
   * - V2
     - both
     - ``2f480fb``
     - hand-off files, Liberty check and hand-off timing of T8 and A26
     - +5.8
     - 0
     - -6.1 (shift, FF)
     -
     -
     -
     - :doc:`v2-handoff-a26`
   * - I3
     - tile
     - ``d1d2552``
     - own IR check in the eight bump phases on T8, the tile's part measured as the IR maps measure it
     -
     -
     -
     -
     -
     -
     - :doc:`i3-ir-phases-own-part`
   * - V3
     - both
     - ``8f4018f``
     - hand-off and flat timing of A26 with sign-off's port budget reference
     - +5.8
     - 0
     - +1.8 (hand-off); -1.2 (flat, SS)
     -
     -
     -
     - :doc:`v3-port-reference`
   * - E1
     - top
     - A26's route with the ECO of trial E1 (larger clock delay cells, hold margins at the tiles' boundary)
     - ECO, final, sign-off's timing, flat checks
     - +0.4
     - 0
     - +4.3
     -
     - 0 (ECO's router)
     -
     - :doc:`e1-top-eco-boundary`
   * - R1
     - both
     - ``d1d2552``
     - make signoff from a clean checkout, 3 h 14 min: tile SIGNOFF PASS, top SIGNOFF FAIL (routing, lvs, slack)
     - +4.4
     - 0
     - -0.18
     - 0
     - 2 shorts (ECO's router)
     - 3,841
     - :doc:`r1-release`
   * - R1b
     - top
     - ``50c9995`` on R1's build
     - fix stage, final, GDS, hand-off, full sign-off: SIGNOFF PASS (30 passed)
     - +4.5
     - 0
     - +0.23
     - 0
     - 0 (fix stage's router)
     - 3,842
     - :doc:`r1-release`

   * - X1
     - top
     - ``a2ac2d5`` and a buffer at each tile pin, on R1's placement; then band taps at the zone's ends (``97dcdde``)
     - global route
     - -11.7; -2.9
     - -17.9; -4.6
     - -3.3; -17.7
     - 0
     -
     -
     - :doc:`x1-top-tile-pin-buffers`
   * - X2
     - both
     - ``f53e6b9`` with the tile's die at 1.602, 4 threads; then band taps
     - tile: clock tree; top: global route
     - +17.5; -4.7
     - 0; -8.7
     - -39.2; -13.7
     - 0
     -
     -
     - :doc:`x2-tile-die-aspect`

   * - P1
     - top
     - ``a2ac2d5``, egress registers fixed in slots that skip the band straps, on R1's inputs, 4 threads
     - clock tree
     - +11.5
     - 0
     - -70.7 (before repair)
     -
     -
     -
     - :doc:`p1-top-egress-rows`
   * - V4
     - both
     - ``a2ac2d5``, SPEF read for each corner, on R1b's databases
     - final stage's timing against sign-off
     - +4.5
     - 0
     - +0.2
     -
     -
     -
     - :doc:`v4-flow-timer-corners`

   * - R2
     - both
     - ``1464509``
     - make signoff from a clean checkout, stopped in the top's ECO (DPL-0036) after 1 h 37 min; tile SIGNOFF FAIL (one clock pin at 77.0 ps)
     - +14.6 (tile)
     - 0
     - +7.8 (tile)
     - 0
     - 0 (tile); 3 (top's route)
     -
     - :doc:`r2-second-clean-run`

   * - R2b
     - both
     - ``240ddf6`` on R2's build
     - tile ECO to sign-off: SIGNOFF FAIL (one port register's skew); top ECO stopped again (DPL-0036)
     - +14.3 (tile)
     - 0
     - +8.1 (tile)
     -
     - 0 (tile's ECO router)
     -
     - :doc:`r2-second-clean-run`

   * - U1
     - tile
     - ``a2ac2d5`` with hold cells sized to need, scan chains by clock leaf and delay cells as input buffers, on R1's placement, 4 threads (not in the flow)
     - global route; one detailed route
     - +14.6
     - 0
     - +15.0 (global route); +5.8 (routed)
     - 0
     - 0
     - 4,662
     - :doc:`u1-tile-hold-cells`
   * - R2c
     - top
     - ``11e3071`` and ``bda85f2`` on R2's ECO database
     - ECO legalization passed with sized hold cells; its route stopped (DRT-1231) or was stopped
     -
     -
     -
     -
     -
     -
     - :doc:`r4-fourth-clean-run`

   * - R3
     - both
     - ``11e3071``, clean checkout
     - stopped: the top's clock tree stage took the tile's settings
     - +10.1 (tile, global route)
     - 0
     - +15.0 (tile, global route)
     - 0
     -
     - 4,660 (tile)
     - :doc:`r4-fourth-clean-run`

   * - R4
     - both
     - ``bda85f2``, clean checkout
     - tile: SIGNOFF PASS (``--record``); top: ECO stopped (DRT-1231, pin name not found)
     - +9.9 (tile)
     - 0
     - +3.2 (tile)
     - 0
     - 0 (tile); 17 (top's route)
     - 4,621.8 (tile)
     - :doc:`r4-fourth-clean-run`

   * - R5
     - both
     - ``831760f``, clean checkout; sign-off steps on ``8767bc0``
     - tile: SIGNOFF PASS; top: ECO routed to 24 violations, setup -114.4 ps at SS and hold -13.9 ps at FF (ECO's extraction); fix stage stopped at 884 router violations after ten passes
     - +9.9 (tile)
     - 0
     - +3.2 (tile)
     - 0
     - 0 (tile); 8 (top's route), 24 (top's ECO)
     - 4,621.8 (tile)
     - :doc:`r5-core-reset-hold`

   * - R6
     - top
     - ``37de47d`` from the clock tree stage, on R5's tile and placement, 14 threads
     - top: ECO, fix, final, GDS, hand-off; SIGNOFF PASS (``--record``); flat timing hold -2.4 ps at SS and two clock hand-offs over 25 ps (own checks)
     - +7.3
     - 0
     - +2.9
     - 0
     - 3 (route), 0 (ECO's router), 0 (fix stage's router)
     - 3,818.2
     - :doc:`r6-routed-tile-views`


Hold is not repaired before the clock tree, so the small hold misses at
placement are expected and are not a result.

``signoff.csv`` holds the tile's figures as ``signoff run --record`` wrote
them after run T6, and the top's after run A12. Later sign-off runs
compare their figures with it.

Slack in the A rows before A7 is on the flow's wire estimates; A7's is
extracted (final stage; sign-off read +46.96 ps setup and -120.4 ps hold
at FF). A8's is on the global route's wires before repair. A12's is
sign-off's (setup at SS, hold at FF; the final stage read -12.8 and
-72.4 ps). G1's overflow is that of a global route without repair of the
database of A12's global route stage, its grid replaced. H1's figures
are on the placement's estimate after the repair; H2's setup and hold on
the global route's wires after the repair, before any setup repair there.
A13's figures are on the global route's wires before the repair; A13b's
and A13c's after it. F1's is the own flat timing check's, both levels flat with the sign-off
SDC of each mode: setup at SS in func, hold at FF in either mode.
V1's are the hand-off's in ``func``, the tile's (T6) and then the top's
with its tiles by their Liberty (A12's final database).
T7's slack is the global route stage's. A19's, A20's and A23's are on the
global route's wires before the repair; A21's and A22's after it, as
are A24's and A25's.
T8's, A26's are sign-off's (setup at SS, hold at its worst corner); R2's and R2b's the tile's final stage's; R4's and R5's tile figures are sign-off's, their area the sign-off cell area;
T9's, X1's and X2's are the global route stage's after the repair. E1's, R1's and R1b's
are sign-off's (setup at SS, hold at its worst corner); the Area column
of R1 and R1b is the top's sign-off cell area.
