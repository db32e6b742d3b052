====================================================================
A12: the top routed again, with the mended stitching and hold repair
====================================================================

The top from its floorplan to GDS, its hand-off files and a full sign-off
run, on the views of the routed tile of T5, eight threads. Flow of commit
``4f62942``: the tree of trial A8, the scan stitching of ``b4d7651``, and
three changes that A7 and the trials H1 and H2 called for.

What changed since A7
---------------------

1. Pins off the strap pairs. A7's 49 routing violations, 28 DRC
   violations and two shorts were at pins on the south and north edges
   that sat under an M7 strap pair, where the grid's via stacks take M2
   to M6 at every rail, the first 0.24 um inside the die edge. Each such
   pin now takes the nearest free M5 track that lies 72 nm or more from
   every pair (``flow/pip_array_pins.tcl``, with the pairs'
   positions in ``flow/pip_array_straps.tcl``, which the grid strategy
   shares). On the new floorplan no M5 pin lies within 36 nm of a strap
   (a probe of the grid stage's database); the clock pin and its three
   neighbours over the middle channel keep their places.
2. The strap pattern now counts its offset from the die's west edge, as
   the grid generator does; it counted from the core's, so the pairs
   stood 0.27 um west of the channels' middle. The east zone has a pair
   of its own, its east strap 0.5 um inside the core's east edge: A7's
   drop of 4.20% on VDD and 7.79% on VSS was at the output buffers on the
   zone's east edge, about 7 um of M2 rail from the pattern's last pair.
3. Hold repair at global route, save the egress registers
   (:doc:`h1-top-hold-repair`): setup is repaired on the global route's
   wires, hold on the placement's estimate, 1,000 endpoints a pass, with
   the egress registers' hold paths set false while it runs; then the
   repair's cells are legalized and the design routed globally afresh.
   Two tries of the stage were stopped on the way: one repaired hold on
   the global route's wires and printed no progress past its first
   endpoint in eight minutes; one crashed in the legalizer (signal 11 in
   the router's callback) in the incremental route after the repair;
   and one stopped in the router on a report name made of freed memory
   (ODB-0269), since the router keeps the last report name it was given.
   The stage's script now names each report and routes afresh after the
   repair.

Placement and clock tree
------------------------

The floorplan, grid and placement stages ran again (new pins and grid);
the tree stage's log::

    top tree: 379 delay cells; branches from 485.8 to 510.6 ps, tile pins from 276.1 to 288.3 ps
    cts: mean clock arrival after the tree, 486.0 ps at ss, 313.5 ps at ff
    cts: setup at ss after repair, worst 57.5 ps, total 0.0 ps
    cts: hold at ff after repair, worst -69.7 ps, total -136631.1 ps

``make check DESIGN=pip_array`` on the placed top: scan chains, scan
flops and scan clocks pass (17 chains, 5,872 flops, no chain leaves the
top from a synchronizer's first stage); it fails the east zone at 60.0%
after placement's port buffers (56.2% after global placement) and the
same 25 context output pins off tile 7's heights as on A5.

Global route
------------

Overflow 28 after the first global route (M2 9, M4 11, M5 1, M6 7); the
stage's log::

    global_route: setup at ss before repair, worst -57.7 ps, total -97.3 ps
    global_route: hold at ff before repair, worst -82.1 ps, total -181362.2 ps
    global_route: setup at ss after repair, worst -15.2 ps, total -80.9 ps
    global_route: hold at ff after repair, worst -70.8 ps, total -34197.3 ps

The hold repair reported 4,748 endpoints with hold violations. After it, the setup misses are
engine response inputs to their retiming registers and clock gates, now
behind hold cells; the hold misses left are at the egress registers, the
worst a scan path from tile 7's instruction register to an egress
delay register.

Arrivals on the global route's wires at SS (a probe that routes the
stage's database again and reads each register's clock arrival): the top's registers
average 502.8 ps (FF 324.4 ps); the egress registers are the spread: each
delay stage's 512 registers hang from a clock gate of their own and lie
in the zone and in both bands of tile 7, and the band registers come 20
to 30 ps after the zone's (stage 1: zone 512 to 542 ps, bands 534 to 551
ps; stage 0: zone 488 to 505 ps, bands 508 to 525 ps).

Detailed route, ECO and final
-----------------------------

Detailed routing, capped at 20 passes as on A7: 8,150 violations after
the first pass (A7: 8,639), 92 after the tenth, 7 after the last; 2 h 49
min, 10.9 GB at its peak. The south edge's pins, where A7 left most of
its 49, route clean. Six of the seven lie within 2 um of (627.6, 132) in
the north band over tile 7, among the wires of tile 7's context and the
egress band registers; one is an M3 spacing to VSS in the south band.

The ECO stage renamed no net and turned one slew driver SLVT. Its own
timing read setup at +15.3 ps, where the final stage and sign-off read
-12.8 and -12.6 ps. It reads the constraints before the extracted wires,
and the final stage after them; since the port budgets count from the
mean clock arrival when the constraints are read, that order is the
likely cause. It has not been tested. The final stage's log::

    final: mean clock arrival after routing, 475.4 ps at ss, 305.8 ps at ff
    final: setup at ss after routing, worst -12.8 ps, total -60.5 ps
    final: hold at ff after routing, worst -72.4 ps, total -30324.3 ps
    final: cells and taps 76753.8 um2 over a core of 91182.2 um2, utilization 84.2%

7,439 of the top's 26,847 cells are hold cells (``HB4xp67``).
``make handoff DESIGN=pip_array`` wrote the GDS, netlist, SPEF and the SDC
of each mode at SS and FF.

Sign-off
--------

``signoff run signoff/pip_array.toml --record`` on the final database,
every check, 46 minutes (DRC about 13, on 185 of the die's 924 windows).
Verdict SIGNOFF FAIL: 21 checks passed, gate-level simulation,
equivalence, electrical, power (244.95 mW), parasitics, placement, grid
and structure among them. Crossings, which failed on A7's chain through
the request's synchronizer, and DRC, which found no violation in the
windows that it ran on (A7: 28), passed every item and failed only
because ``signoff/pending`` still listed them; their rows are gone. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - What fails
   * - slack
     - setup at SS in func: -12.6 ps at 9 of 18,334 endpoints, engine
       response inputs into the response clock gates of tiles 0 to 2 and
       tile 6's response registers: the hold repair put an ``HB4xp67``
       (103 ps at SS) ahead of the input buffer that also feeds the clock
       gate, whose clock comes about 164 ps before the mean arrival that
       the port budgets count from. Hold: 913 endpoints at SS, 1,251 at
       TT, 1,585 at FF (worst -73.9 ps at SS and TT, -73.8 ps at FF), the
       same in func and shift (A7: 3,526, 3,901 and 4,392, worst -120.4
       ps)
   * - clocks
     - port registers up to 46.2 ps (SS, 39 of 4,002 over), 50.1 ps (TT,
       112) and 52.1 ps (FF, 148) from the mean arrival, against 44.5 ps
       (A7: 64.4 to 69.2 ps, 1,487 to 1,675 over); one clock pin at 73.6
       ps of slew at TT against 60 (``core_reset_seen``)
   * - routing, lvs
     - the router's seven violations; five of them shorts, which LVS
       lists too
   * - ir
     - 3.78% on VDD, at tile 7, and 6.55% on VSS, at an egress clock
       buffer in the south band under tile 7, against 1.6% (A7: 4.20% and
       7.79% at the east zone's edge)
   * - levels
     - the tile's own run (T5) is OPEN on electrical

Every hold miss at FF but one ends at an egress or context output
register (sign-off's FF timing table, grouped by register name): 512 from
tile 7's context outputs into the first delay stage (worst -63.8 ps), 558
scan and 376 data paths between delay stages (worst -26.5 and -18.8 ps),
scan paths from the engine request and instruction registers into the
egress (worst -73.8 and -70.3 ps), and one from tile 0's scan output
into an instruction register's scan input (-5.4 ps).

Own checks
----------

``make -k -j4 DESIGN=pip_array check-clock-skew check-flat-timing
check-scan-shift check-xprop check-slvt`` on the final databases of both
levels, 26 minutes side by side.

Clock skew at SS in func::

    clock skew: insertion from core_clk to any register 535.6 ps (limit 595), at u_egress.delay_data[587]$_DFF_P_
    clock skew: FAIL, skew 101.8 ps between g_tile[1].u_engine_retime.req_valid_out$_DFF_P_ and u_egress.delay_data[587]$_DFF_P_, over 100
    clock skew: ingress to g_tile[0].u_tile                 521      -33.9      -16.4
    clock skew: g_tile[5].u_tile to g_tile[6].u_tile        531      -31.1      -17.4
    clock skew: g_tile[7].u_tile to egress                  531      -22.7       17.9

The tile pins arrive at 250.5 to 272.6 ps, each over the trunk's 245 ps;
the other tile-to-tile hand-offs lie within 25 ps. Against A7: insertion
584.3 to 535.6 ps, skew 146.4 to 101.8 ps, ingress 65.2 to 33.9 ps apart,
egress 80.7 ps apart to within 25.

Flat timing, one corner and mode a session: in func at SS setup -19.1 ps
(``eng_rsp_valid[0]`` to tile 0's response clock gate) and hold -73.9 ps
(an engine request register into an egress scan input); at FF hold -73.8
ps, and on boundary paths -17.2 ps (tile 7's context output into an
egress scan input); boundary setup +22.0 ps at SS, where A7's core reset
path to tile 0 missed by 21.8 ps. Shift passes at both corners (hold
+37.5 ps at SS, +15.7 ps at FF), while sign-off lists the egress scan
paths in shift as in func: that difference has not been looked into.

Scan shift: 17 chains, 48,296 flops, 3,053 shift cycles through both
levels' final netlists, pass. Four-state simulation: no control output
unknown after reset, pass. SLVT: 4.8% of 26,847 cells, pass. The
floorplan check on the placed top: see above. The bad inputs of
``tests/cases`` were not run again on A12: the checks have not changed
since A7, where each of them failed with its expected line.

Picture
-------

``runs/pictures/pip_array_final.png`` (``make pictures DESIGN=pip_array
PICTURE_STAGE=final``), in the README.

What next
---------

- The egress: give each delay stage's band registers a clock gate of
  their own, or place a stage's registers where one gate's tree reaches
  them alike, so that the tree can balance them and the repair can take
  them.
- The nine setup endpoints: a hold cell on the clock gate's branch only,
  or a faster twin of the shared one; the ECO stage should read the
  extracted wires before the constraints, as the final stage does.
- The grid under and over tile 7, and the VSS bump count.
- The router's hot spot over tile 7 at (627.6, 132).
- Sign-off's exceptions check notes that the hold false path from the
  held configuration registers (``constraints/pip_array_crossings.sdc``)
  also covers their scan paths inside the fabric clock; that path has no
  proof or assertion yet. Limiting it to the core clock's registers
  changes the flow's constraints, so it waits for the next run.
