======================================
T7: the tile from a clean build folder
======================================

The tile built by ``make`` from an empty build folder on a fresh
machine, eight threads, beside the top's runs A20 to A23, flow of commit
``1976a95`` (the tile's files are unchanged since). It started as
``make signoff`` of the trial A20's commit; once A20's first global route
had been read, the top's part of that run was stopped and the tile's
make went on alone.

Stage times
-----------

From the run's table of times (``scripts/timed.sh``), wall clock:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 44 s
   * - Floorplan, grid
     - 26 s, 32 s
   * - Global placement, placement
     - 5 min 44 s, 2 min 23 s
   * - Clock tree
     - 2 min 17 s
   * - Abstract and the three early timing models
     - 1 min 29 s
   * - Global route with its repair
     - 4 min 52 s
   * - Detailed route
     - 2 h 49 min 57 s (05:20 to 08:10)
   * - ECO, up to its router's last pass
     - about 1 h 47 min (08:10 to 09:57)

The tile reached its abstract about 14 minutes after the start, so the top's
stages up to detailed routing can start then. Its detailed route and ECO
together take 4 h 37 min, longer than any part of the top up to its own
ECO, and they decide the length of ``make signoff``.

Same figures as T5 and T6
-------------------------

Every stage's printed figures equal those of runs T5 and T6::

    place: 26532 cells without taps, SLVT 6.8% of them
    place: setup at ss, worst 44.4 ps, total 0.0 ps
    cts: mean clock arrival after repair, 228.1 ps at ss, 144.2 ps at ff
    global_route: setup at ss after repair, worst 11.2 ps, total 0.0 ps
    global_route: hold at ff after repair, worst 14.0 ps, total 0.0 ps
    route: 0 violations left by the router
    eco: setup at ss before repair, worst -0.9 ps, total -0.9 ps
    eco: 18 cells turned SLVT
    eco: 11 cells new or resized
    [INFO DRT-0199]   Number of violations = 912.      (the ECO router's first pass)
    eco: 0 violations left by the router

Where the router spends its time
--------------------------------

The detailed route's passes took 19, 24 and 20 minutes for 20,942, 7,526
and 6,910 violations, then 12 minutes for 652 and about 10 a pass for the
last 199 to 62 and on to none. In the last passes the router's workers
ran on few regions: pass 7 took 5 min 58 s of wall clock for 8 min 25 s
of processor time, one and a half of its eight threads. Its violations
were M3 spacing and shorts, and end-of-line keep-outs on M2 and M4. The
first global route's only overflow (21, vertical) lay at x 10 to 12 um,
y 50 to 63 um, by the context input registers and the clock of the
configuration port's constant word 7. The router's per-pass reports
name no place, so the last violations' spot is not yet confirmed.

The ECO's router reroutes 19 nets, but its first pass marked 912
violations and it took nine more passes to clear them, as in T6: the
incremental route is not local.

Final stage, views and sign-off
-------------------------------

The make that built T7 went on, after the record above was first
written, through the final stage (1 min 53 s), GDS (16 s), the views (8
s) and their timing models at SS, TT and FF, one corner a session (about
a minute each), and the check that the views' LEF equals the abstract
passed. The next session ran ``signoff run signoff/pip_tile.toml -j 6
--record`` on those databases (commit ``762deb0``, whose tile files are
those of ``1976a95``), 19 min 11 s of wall clock::

    SIGNOFF PASS pip_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It wrote the same figures to ``runs/signoff.csv`` as T6's run (setup
+13.3 ps, hold +11.3 ps, 26,056 synthesised cells, 311,724 um of wire,
27.589 mW), so that file did not change. Detailed routing and the ECO's
routing remain the causes to fix for ``make signoff`` within six hours.
