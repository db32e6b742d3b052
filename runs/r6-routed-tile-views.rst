==================================================
R6: the top on the routed tile's views, 14 threads
==================================================

R5's top, with the core reset hold, did not reach sign-off: its ECO gave
147 endpoints a delay cell after its hold repair, its legalization freed
the cells within 2 um of the new ones, so that 1,604 cells were new or
moved and 3,137 nets lost their wires, and its detailed route, as long as
a full route, laid the egress clock and a long enable feed again: setup
fell to -114.4 ps and hold to -13.9 ps. R6 builds the top again from its
clock tree stage with two changes to the flow.

The changes
===========

- Commit ``b0517b7``: the top's clock tree stage and every later stage
  take the routed tile's views (``build/pip_tile/views``) instead of the
  early views from the tile's clock tree stage. Only synthesis to
  placement still take the early views, beside the tile's routing. The
  top's tree is balanced and its hold repaired on the routed tile's
  timing, whose outputs come about 6 ps earlier at FF than the early
  views' (R4's record). The stages from the clock tree to the final stage
  now wait for the tile, and run alone on 14 threads (``LATE_THREADS``)
  instead of 7; ``make signoff`` builds the tile and the top's stages up
  to placement side by side, then the rest of the top, and runs the
  tile's sign-off after it.
- Commit ``37de47d``: the ECO legalizes its new cells with every old cell
  locked first (a reach of 0 in ``ECO_NEIGHBOUR``), as far as 30 um
  across and 60 um up, and frees the neighbours within 2, 3 or 4 um only
  if that fails. Only the new cells' nets then lose their wires.

How it was run
==============

The tile's inputs are those of R4 and R5, so its stages were taken from
R5's build folder, and the top's synthesis to placement as well, whose
inputs and settings these commits leave alone: their fingerprints
matched, and none of these stages ran again. The top then ran from its
clock tree stage on ``37de47d`` with ``make DESIGN=pip_array gds``.

The first ECO attempt is not counted: the make had been started on
``b0517b7`` and had read that commit's settings, so the ECO ran the new
script with ``ECO_NEIGHBOUR = 2 3 4``. It was stopped in its router, and
the stage was run again by a new make, whose settings are ``37de47d``'s.
Up to the delay cells both attempts gave the same figures.

Stage times on 14 threads, from the run's table of times
(``TIME_TABLE``):

.. list-table::
   :header-rows: 1

   * - Top stage
     - Minutes
     - R5, 7 threads
   * - clock tree
     - 8.0
     - 7.3
   * - global route
     - 8.1
     - 4.9
   * - detailed route
     - 99.2
     - 151.6
   * - ECO (the counted attempt, its router started twice)
     - 87.8
     - 129 for its route part alone
   * - fix
     - 34.6
     - stopped after 101
   * - final
     - 4.6
     -

Clock tree and global route
===========================

On the routed tile's views the tree builder put the tile pins at 267.6 to
278.7 ps at SS after the delay chains (R5: 266.7 to 273.2), and the
branches at 473.3 to 498.0 ps, as in R5. After the global route's repair
(4,494 hold buffers in its first pass, 7 in its second) setup stood at
-15.4 ps and hold at -7.7 ps at FF (-469.1 ps in all; R5: -16.1 and
-5.1 ps). The global route had no overflow (13.84% of the resources in
use).

Detailed route
==============

The route stage's router left 9,300 violations after its first pass (R5:
9,759) and 3 after its last, the twenty-first, in 99 minutes (R5: 8 violations
in 152 minutes on 7 threads). Its first passes took about half as long
as R5's; its later, stubborn passes took about 10 minutes each.

ECO
===

On the route stage's extracted wires, before any change::

    eco: hold at ff before repair, worst -9.7 ps, total -824.0 ps      (R5: -17.2 ps, -4,343.8 ps)
    eco: setup at ss before repair, worst 5.2 ps, total 0.0 ps

The clock rounds turned 278 delay cells slower (R5: 335) and resized
one, after which hold at FF stood at -1.7 ps and -1.9 ps in all (R5:
-6.3 ps and -556.5 ps), and the rounds of cells at -0.3 ps. The hold
repair then put in 366 buffers (367 endpoints within 5 ps), and 181
endpoints within their margins got a delay cell of their own (R5: 147).
With every old cell locked, the legalization placed all 548 new and
resized cells at once, and 1,096 nets lost their wires, with the 3
that the route stage had left in violation (R5: 1,604 cells, 3,137
nets).

The router's first start left 2,060 violations after its first pass (R5:
9,992), and stopped in its third pass, 25 minutes in, on a pin without an
access point (DRT-1231 on ``eng_req_key[657]``'s scan input, whose net
the ECO had left alone). The stage then started again from its
checkpoint with that net's wires taken away as well, as it is written
to: 2,071 violations after the first pass, 8 after the fifth and none
after the eighth, in 38 minutes. On the ECO's extracted wires::

    eco: 0 violations left by the router
    eco: func at ss after repair, setup worst 7.8 ps, total 0.0 ps; hold worst 2.0 ps, total 0.0 ps
    eco: shift at ss after repair, setup worst 562.3 ps, total 0.0 ps; hold worst 2.0 ps, total 0.0 ps
    eco: func at ff after repair, setup worst 198.7 ps, total 0.0 ps; hold worst 2.4 ps, total 0.0 ps
    eco: shift at ff after repair, setup worst 708.8 ps, total 0.0 ps; hold worst 2.4 ps, total 0.0 ps

No pin was over its slew limit. The ECO's route thus met both checks in
both modes at both corners, with 2.0 ps of hold left at worst, under
the flow's 5 ps margin.

Fix and final
=============

The fix stage found no short to a supply and no pin over its slew
limit, and 80 endpoints within the 5 ps hold margin with setup to spare:
50 instruction retiming registers and 28 engine response registers of
the tiles' bands, and 2 egress delay registers. Each got an HB1 delay
cell (hold then 17 to 18 ps, setup about 270 ps on the instruction
registers). Its router, on 160 nets, went 364, 313, 313, 2, 1, 1 and 0
violations in 31 minutes. The final stage on its database::

    final: func at ss after routing, setup worst 7.3 ps, total 0.0 ps; hold worst 2.9 ps, total 0.0 ps
    final: shift at ss after routing, setup worst 562.3 ps, total 0.0 ps; hold worst 2.9 ps, total 0.0 ps
    final: func at ff after routing, setup worst 197.9 ps, total 0.0 ps; hold worst 4.7 ps, total 0.0 ps
    final: shift at ff after routing, setup worst 708.6 ps, total 0.0 ps; hold worst 4.7 ps, total 0.0 ps
    final: cells and taps 76499.3 um2 over a core of 91052.2 um2, utilization 84.0%

(The utilization counts the tiles' area as cells.) The GDS streamed in
30 s and the hand-off files (``make handoff``) passed their manifest
check. The layout picture is ``pictures/pip_array_final_r6.png``.

Sign-off
========

``signoff run signoff/pip_array.toml -j 11 --record`` on the final
database and GDS, with the tile's sign-off report of R5 (the same tile),
49 minutes, most of it in DRC::

    PASS  slack        39 of 39 items passed, 195 s
    PASS  crossings    8 of 8 items passed, 221 s
    PASS  routing      6 of 6 items passed, 793 s
    PASS  ir           2 of 2 items passed, 1049 s
    PASS  lvs          7 of 7 items passed, 1191 s
    PASS  clocks       16 of 16 items passed, 1767 s
    PASS  sdc          21 of 21 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 2946 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_packets_per_cycle=1 bench_array_latency_cycles=45 synth_cells=13407 die_area_um2=91480 core_area_um2=91052 cell_area_um2=3818.2 wire_length_um=2.4331e+05 power_mw=243.29 period_ns=0.889 setup_slack_ns=0.007264 hold_slack_ns=0.002949 timed_endpoints=39855 exceptions=18 excepted_endpoints=432 max_delays_ns=12.889
    SIGNOFF PASS pip_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other group passed too (lock, size, design, structure, equiv, rtl,
bench, placement, parasitics, electrical, corners, coverage, grid,
macros, gatesim, power, mutants, exceptions, constrained, levels,
goals). The crossings check read the core reset hold's entry on the
final netlist, and the SDC's bound on it is timed in the slack and
constrained checks. From the items: static IR drop 1.17% on VDD and
1.49% on VSS (at most 1.6%), the port registers 43.7 ps from the mean
clock arrival at SS (at most 44.45), clock slew 33.8 ps at TT (at most
60). The design changed since the top's last recorded figures (A12's),
so the run wrote its figures to ``runs/signoff.csv`` with ``--record``.

Own checks
==========

Run by hand on the R6 build, two at a time on up to four threads each,
beside the sign-off:

- floorplan check (on R5's placement, which R6 kept): every item
  passes, the east zone at 59.5%;
- scan shift: all 16 chains pass;
- unknowns after reset: pass;
- SLVT share: 4.8% of 24,702 cells (limit 32%);
- flat timing across both levels (``make check-flat-timing``): fails.
  Setup +7.3 ps at SS; hold +1.4 ps at FF in both modes, but -2.4 ps at
  SS in func and shift on one path from tile 4's outputs into the top::

      flat timing: FAIL, hold on a boundary path in func at ss: -2.4 ps, g_tile[4].u_tile/eng_req_key[24]$_DFF_P_/QN to eng_req_key[536]$_DFF_P_/D

  Sign-off, timing the tiles by their Liberty, passes the same path;
- clock skew (``make check-clock-skew``): insertion 512.1 ps (limit 595)
  and skew 70.7 ps (limit 100) pass, but two hand-offs fail::

      clock skew: FAIL, hand-off ingress to g_tile[0].u_tile, launching and capturing registers 38.3 ps apart, over 25
      clock skew: FAIL, hand-off g_tile[6].u_tile to g_tile[7].u_tile, launching and capturing registers 26.3 ps apart, over 25

  The other seven hand-offs lie within 25 ps (R1: four over 25).

The checks' bad-input cases (``-cases``) ran after them: 16 of the 17
failed as expected (floorplan, scan shift, unknowns, SLVT share, flat
timing, clock skew and hand-off cases), and none passed a bad input. One
is a miss: ``flat_timing_tile_reference`` failed, but not with its
expected line (``setup in func at ss``): on R6's layout the check read
setup on boundary paths at +55.3 ps with that case's SDC and failed on
the design's own hold miss (-2.4 ps at SS) instead, so the case did not
show the failure it is written for.

IR maps
=======

``make ir-maps`` after the sign-off (9 minutes): 18 maps, every tile at
its own bump phase, pass against 3% (21 mV); the tile with the least
margin keeps 1.32% of it, and the worst place in the top's bands reads
1.83% (north band, VSS). Its bad-input case with four times the power
failed as expected (tile 0 VDD 3.768%).

From its table (``build/pip_array/ir_maps/ir_maps.rst``), the worst drop
over each tile, whole and split into the top's part and the tile's own:

.. list-table::
   :header-rows: 1

   * - Over
     - Worst whole drop
     - Top's part at most
     - Tile's own at most
   * - tile 7 (the worst tile)
     - 1.68% on VDD (1.02 + 0.67), 1.68% on VSS (1.14 + 0.53)
     - 1.15% (VSS)
     - 0.79%
   * - tiles 0 to 6
     - 1.36% to 1.62%
     - 0.92% (tile 0, VSS)
     - 0.79%
   * - the top's own cells (limit 2.0%)
     - 1.83% (north band, VSS); east zone 1.41%, south band 1.68%
     -
     -

The R1 maps read 1.756% at most (tile 7, VSS), the top's part 1.17% and
the tile's own 0.785%.

.. image:: pictures/pip_array_ir_tile7_vdd_r6.png
   :width: 200

VDD drop over tile 7 at its bump phase (9.38 um, 10.22 um), 1.25 times
the workload; the scale runs to 21 mV (3%).

.. image:: pictures/pip_array_ir_top_vss_r6.png
   :width: 600

VSS drop over the top's own cells.

The top's sign-off report (``build/signoff/pip_array/report.json``) also
gives, for the README's targets table::

    bench_packets_per_cycle 1.0     bench_array_latency_cycles 45
    lines_percent 100.0             branches_percent 100.0
    mutants_percent 100.0           control_mutants_percent 100.0
    synth_cells 13407               placed_cells 24702

What stays open
===============

- Flat timing across both levels: hold -2.4 ps at SS on one path from
  tile 4's outputs into the top's engine request registers (a miss of
  the own check; sign-off passes the path by the tile's Liberty).
- Two clock hand-offs over 25 ps: ingress to tile 0 (38.3 ps) and tile
  6 to tile 7 (26.3 ps).
- R6 is not a clean run: its tile and the top's stages up to placement
  come from R5's build folder, whose fingerprints matched, and its
  steps after the GDS were run by hand, not by ``make signoff``. The
  top's placement does not repeat from the same inputs, so a clean run
  can differ from the placement on.
- On this top the router's stubborn passes take about 10 minutes each,
  so the ECO's and the fix stage's routes take 30 to 40 minutes on 14
  threads even when they converge; a pin without an access point
  (DRT-1231) started the ECO's router again once.
- Test mode bypasses the core reset hold, as the specification says.
