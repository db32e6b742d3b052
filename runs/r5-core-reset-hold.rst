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

Its detailed route started at 07:17 and had not ended at 09:00, an hour
and 43 minutes on, when this record was last brought up to date; the stage holds the router's log back
until the router ends, so its progress was not seen. The session ended
before it did, so the top's fix, final and GDS stages, its sign-off, its
own checks (flat timing, clock skew and hand-offs among them) and the IR
maps were not reached in R5. Whether the ECO's reading of the router's
log for a pin without an access point works on a full build is still
not shown.

What stays open
===============

- The top with the core reset hold is not signed off, and the release's
  top figures remain R1's and R1b's, whose RTL lacks the hold.
- The top's ECO routing took over 100 minutes on 3,137 nets, more than half
  of them the egress registers' nets moved by legalization; freeing
  fewer neighbours, or routing only the changed nets, was not tried.
- The new crossing's entry has not been read by sign-off's crossings
  check, which needs the top's final netlist, nor its SDC bound by the
  top's sign-off timing.
- Test mode bypasses the hold, as the specification says.
