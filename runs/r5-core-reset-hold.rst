==============================================
R5: the core reset hold, and a clean run of it
==============================================

A short core reset could let a tile write land after the reset, although
its AHB transfer ended with ERROR. The RTL change that mends it is at the
top, so both levels were built again from a clean checkout (R5).

The fault
=========

The fabric side learns of a core reset only through the core reset flag
and its two-flop synchronizer, two ``fab_clk`` edges after the fall. A
write whose address phase is taken at edge f0 raises its request at f2.
With ``core_rst_n`` low from f0 + 100 ps to f0 + 500 ps, the fabric side
first sees the flag at f2, so the request still rises there and is
dropped at f3 with ERROR. The core side had left its short reset about
2.3 ns after f0, found the request low, armed itself, and took the
request raised at f2 as a new write, which reached the tile.

The new run ``short_core_reset`` of the array bench writes tile 0's
action word 0, which commits ALU slot 0 (word 1 = word 0 + constant 0),
while ``core_rst_n`` pulses low for 0.2 to 5 ns, falling 0 to 6 ns after
the write's address edge, and then sends packets through tile 0 once
status bit 0 reads 0 again. On the design before the fix (``b9f17fb``):

.. code-block:: text

   short core reset: 132 points, write made after the reset at 54
   BENCH FAIL 10045 errors

The write landed for falls of 0 to 3.2 ns after the address edge and
widths of 0.2 to 3.4 ns, fewer as the fall came later; every write got a
correctly timed ERROR.

The fix
=======

Commit ``f0b4e4f``. A fourth reset synchronizer on ``fab_clk``, set by the
flag (``u_core_reset_hold``), releases two ``fab_clk`` edges after the
flag, at the edge after which the fabric logic sees the reset end; by
then the fabric side has dropped every request raised before it saw the
reset. A fifth on ``core_clk`` (``u_config_reset``) holds the
configuration pipeline and the core side of the handshake in reset until
two core edges after that. The flag still passes its own synchronizer
before any fabric logic uses it. The new crossing has its sign-off entry
(scheme reset) and a recovery bound of one core period without removal
check in the crossings SDC; early sign-off of the synthesized top passed
its sdc, constrained and exceptions checks.

With the fix, ``short_core_reset`` makes no write after a reset at any of
its 132 points, and all ten runs pass. The first mutation run after the
fix left one survivor: the hold's test mode bypass stuck at 0, with which
``core_rst_n`` no longer resets the configuration pipeline in test mode.
The run's test mode phase (``1fbe577``: 1.2 ns pulses after the core side
has started a write to tile 6 or 7) catches it, with the write made at 12
of 12 points, and the next mutation run (``8767bc0``) caught every mutant.
Test mode bypasses the hold and the flag, so there a short core reset
can still let a write land, and a pulse between two fabric edges leaves
the bus waiting; the specification says so.

R5
==

``make signoff`` on a clean clone of ``831760f`` (the fix and the
documents), with an empty build folder. The commits after it, up to
``8767bc0``, change only the array bench, its run list and the documents,
which no flow stage reads; the clone was moved to ``8767bc0`` before the
sign-off steps, so that they ran the final bench.

.. list-table::
   :header-rows: 1

   * - Step or stage
     - Threads
     - Minutes
   * - tile, synthesis to clock tree and abstract
     - 8
     - 12.2
   * - top, floorplan to global route
     - 7
     - 25.0
   * - tile, global route
     - 8
     - 7.8
   * - tile, detailed route
     - 8
     - 118.0
   * - tile, ECO, final, views and GDS
     - 8
     - 19.5
   * - top, detailed route
     - 7
     - 151.6
   * - step build (both levels through detailed routing)
     - 15
     - 188.8
   * - tile sign-off
     - 7
     - 16.1

Both detailed routes took longer than in R4 (tile 118 minutes against 63
on the same inputs, top 152 against 89). The tile's stages gave R4's
figures exactly; its router's passes each took 17 to 31 minutes, with the
function checks and bench runs of the change beside it on up to three
more cores. Why the passes were so much slower than R4's was not found.

Tile
----

Every tile stage repeated R4's figures, since the tile's inputs are
unchanged::

    final: func at ss after routing, setup worst 9.9 ps, total 0.0 ps; hold worst 30.3 ps, total 0.0 ps
    final: func at ff after routing, setup worst 182.7 ps, total 0.0 ps; hold worst 3.2 ps, total 0.0 ps
    final: cells and taps 4660.1 um2 over a core of 8633.9 um2, utilization 54.0%

Its sign-off, in the run's own step::

    PASS  crossings    2 of 2 items passed, 203 s
    PASS  slack        30 of 30 items passed, 293 s
    PASS  clocks       10 of 10 items passed, 864 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pip_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record item compares with ``runs/signoff.csv``, written from R4, and
every figure is within its tolerance (setup +9.9 ps, hold +3.2 ps, cell
area 4,621.8 um2, power 27.35 mW). The tile's own checks, run by hand on
the R5 build beside the top's ECO, pass: the floorplan check, scan shift
in all 16 chains, unknowns after reset, the SLVT share (8.4%), and the IR
check in the eight bump phases (from the bumps 2.973% against 3.0%). The
layout equals R4's, so its picture is ``pictures/pip_tile_final_r4.png``.

Further figures of the tile's sign-off, read from its report
(``build/signoff/pip_tile/report.json``) for the README's targets
table::

    bench_packets_per_cycle 1.0     bench_tile_latency_cycles 5
    lines_percent 100.0             branches_percent 100.0
    mutants_percent 100.0           control_mutants_percent 100.0
    synth_cells 26056               placed_cells 29466
    utilisation_pct 53.97           router_violations 0
    clock_skew_ns 0.0389            port_skew_ns 0.0212

Top
---

The top's synthesis takes the two new reset synchronizers (four
registers with asynchronous set or reset). The clock tree stage put the
tile pins at 266.7 to 273.2 ps at SS after the delay chains, and the
branches at 473.3 to 498.0 ps (R4: 294.1 to 310.1 and 504.3 to 526.8).
The global route had no overflow (13.8% of the resources in use), and
after its repair setup -16.1 ps and hold -5.1 ps (R4: -9.5 and -12.1).
The detailed route left 8 violations after 152 minutes.

The ECO read hold at FF at -17.2 ps worst and -4,343.8 ps total; its clock
rounds turned 335 delay cells slower (branches 442.2 to 503.3 ps), after
which hold stood at -6.3 ps and -556.5 ps, setup at +2.8 ps. The hold
repair put in 195 buffers and 147 more endpoints got a delay cell of their
own; sizing made 659 of 663 new cells smaller (106.7 um of row).
Legalization passed with the cells within 2 um free (3,620): 1,604 cells
new or moved, on 3,129 nets, and with the route stage's 8 flagged nets
3,137 nets lost their wires.

Its detailed route started at 07:17 and had not ended at 09:00, when the
session ended; the stage held the router's log back until the router
ended, so its progress was not seen.

The ECO's route part, again
---------------------------

In the next session the R5 build folder was still on the machine. Commit
``64bd2c0`` tees the router's log instead of redirecting it, which
changes no result, and the ECO's route part (``ECO_PART=route``) was run
again on the stage's own checkpoint of the flavour rounds
(``cells_done.odb``) with the environment that make gives the stage, on
its 7 threads, alone on the machine. It repeated the first attempt's
figures up to the router (147 delay cells, 3,620 cells free, 1,604 new
or moved, 3,129 nets and the 8 flagged ones), and then::

    [INFO DRT-0199]   Number of violations = 9992.      (first pass, 28 min)
    [INFO DRT-0199]   Number of violations = 2315.      (second pass, 27 min)
    ...
    [INFO DRT-0199]   Number of violations = 24.        (21st and last pass)
    [INFO DRT-0267] cpu time = 12:03:18, elapsed time = 02:08:44
    eco: 24 violations left by the router
    eco: mean clock arrival after repair, 496.1 ps at ss, 312.4 ps at ff
    eco: func at ss after repair, setup worst -114.4 ps, total -404.8 ps; hold worst 6.6 ps, total 0.0 ps
    eco: func at ff after repair, setup worst 195.4 ps, total 0.0 ps; hold worst -13.9 ps, total -647.5 ps
    eco: shift at ss after repair, setup worst 563.2 ps, total 0.0 ps; hold worst 6.6 ps, total 0.0 ps

The router's first pass left as many violations as the route stage's own
first pass (9,759), and its passes took about as long as the route
stage's: on this top the ECO's detailed route costs a full route (2 h 9
min), however few nets lose their wires. A trial on the ECO's routed
database, nothing changed and no global route run, left 316 violations
after its first pass (see below), so the router alone does not undo the
wires. The incremental global route also took the non-default rule
off three egress clock nets for congestion (GRT-0273).

What the ECO's route left:

- 24 violations, 21 of them shorts to a supply, seven on one egress clock
  leaf net (``clknet_3_5_0_u_egress.merge_clk_north``);
- setup -114.4 ps at SS on six paths from the core reset synchronizer to
  the egress clock gates' enables: the net of ``place1206``, from the north
  band to the egress, came back with 8.6 kohm in 171 segments (3.1 kohm
  in 48 after the route stage) and 526 ps of slew at its loads, against
  the limit of 320; 25 pins over the slew limit in all;
- hold -13.9 ps at FF (-647.5 ps in all), on paths from tile 7's outputs
  into the egress delay registers, whose clock now arrives later
  (``u_egress.delay_data[221]``: 374.4 ps at FF, its delay cell HB1xp67
  giving 16.1 ps).

The fix stage
-------------

The fix stage then stopped at once on the ECO's report: it split the
router's list of sources as a Tcl list, which strips the escapes that the
report keeps, and found no net ``u_egress.delay_data[627]``. The ECO's own
reading of the route stage's report had the same fault and skipped such
a net without a word; R5's route stage flagged none with escapes. Commit
``84df066`` splits both at white space, stops the ECO on a flagged net
that it can't find, and has the fix stage route again the nets with a pin
over its slew limit, since their new wires were the cause. Run on the ECO's
database (the ECO's fingerprint taken again for the two script changes,
its database kept)::

    fix: 21 shorts to a supply left by the ECO
    fix: 224 endpoints within 5 ps of hold with setup to spare
    fix: 9 nets with a pin over its slew limit: net1206 net1239 net1262 net1342 _02078_ net1254 net1089 {u_egress.g_delay\[0\].u_gate.enable} net1398
    fix: 563 nets routed again

Its detailed route, on 563 nets with their wires taken away, left 13,382
violations after its first pass, then 4,242, 3,289, 2,025, 1,737, 1,418,
1,185, 1,061, 949 and 884 after the tenth, 1 h 41 min in. It was stopped
there, since the ten passes left were not bringing it near zero and the
session had to end, so the top has no fix, final or GDS stage in R5, and
its sign-off, own checks (flat timing, clock skew and hand-offs among
them) and IR maps were not reached. A trial on the ECO's routed database
with nothing changed and no global route run (4 threads) took 31.5 min
for the router's first pass alone and left 316 violations: the first
pass costs half an hour on this top whatever the change, and what turns
a few hundred rerouted nets into thousands of violations is the
incremental global route or the wires taken away, which was not
separated.

What stays open
===============

- The top with the core reset hold is not signed off, and the release's
  top figures remain R1's and R1b's, whose RTL lacks the hold.
- The top's ECO and fix stages each cost a full detailed route (about
  two hours on 7 threads) on this top, and the ECO's route took
  resistance and non-default rules from nets that had met their limits.
  The ECO's hold misses into the egress start with the tile's views
  (R4's record: the routed tile's outputs come about 6 ps earlier at FF
  than in the early views from its clock tree stage, on which the top is
  placed, its tree built and its hold repaired), and R5's ECO route made
  them worse by delaying the egress clock. Building the top's stages on
  the routed tile's views, or repairing hold before detailed routing with
  margins that cover the difference, was not tried.
- The new crossing's entry has not been read by sign-off's crossings
  check, which needs the top's final netlist, nor its SDC bound by the
  top's sign-off timing.
- Test mode bypasses the hold, as the specification says.
