=======================================================
H1 and H2: hold repair at the top in a pass of its own
=======================================================

Trials of the top's hold repair, each a script of OpenROAD's commands run
on the clock tree stage's database of trial A8 (the flow's tree of
``23a3eb1`` on the placement of A7), on four threads, in a build folder
of its own. No detailed route. The flow's hold repair after them is that
of ``flow/pip_array_global_route.tcl`` (run A12).

What was known
--------------

Hold repair was off at the top (``REPAIR_HOLD = 0``): in run A4 it put
10,861 hold cells in and global routing did not converge, and on the
tree of A8 the stock repair found 7,497 endpoints and had not ended after
an hour. Sign-off of run A7 counted 4,392 endpoints missing hold at FF.

Both trials call ``repair_timing -hold -hold_margin 15`` with
``-max_repairs_per_pass 1000`` (the stock value is one endpoint a pass),
on the placement's estimate, with the kit's delay cells
(``HB*_ASAP7_75t_R``) allowed, and then legalize with the top's reach (30
um across, 60 up) and route globally with the stage's options.

Before repair, placement's estimate: 4,739 endpoints miss hold at FF
(worst -67.0 ps), 986 of them at the egress registers (``u_egress.*`` and
the context output registers); 4,255 at SS (worst -81.6 ps), 592 at the
egress. Setup worst +25.0 ps.

H1: every endpoint
------------------

- The repair ended in 86 s with 9,831 cells (9,827 ``HB4xp67``, four
  ``BUFx2``), two a repaired endpoint on average, and left no endpoint
  under zero at FF or SS on the placement's estimate; setup worst +1.6
  ps.
- Legalizing moved cells up to the 30 um reach (total 31,038 um, HPWL
  +18%). The east zone stood at 73.5% and the bands of tile 7 at 51.2%
  and 53.0%.
- Global routing disabled the non-default rules of clock nets one after
  another to ease congestion, and had not ended after 17 minutes; it was
  stopped.

H2: every endpoint but the egress registers
-------------------------------------------

The egress registers' hold paths (8,468 input pins) were set false for
the repair and restored after it.

- The repair ended in 57 s with 7,545 cells (7,541 ``HB4xp67``); 986
  endpoints at FF (worst -50.7 ps) and 592 at SS (worst -34.8 ps) were
  left, every one at an egress register. Setup worst +1.6 ps.
- Legalizing moved cells up to 25.2 um (HPWL +2%). The east zone stood at
  61.7%, the bands of tile 7 at 45.0% and 47.8%, every other region under
  36%.
- Global routing took 166 s and ended with some congestion (the
  overflow was not printed in this trial).
- On the global route's wires: 1,029 endpoints under zero at FF (1,028 of
  them egress, worst -68.0 ps) and 582 at SS (580 egress, worst -54.1
  ps); setup -9.1 ps before any setup repair on those wires.

What followed
-------------

The global route stage now repairs hold too, except at the egress
registers, 1,000 endpoints a pass, on the placement's estimate
(``GLOBAL_ROUTE_HOLD``, ``GLOBAL_ROUTE_HOLD_EXCEPT`` and
``GLOBAL_ROUTE_HOLD_PER_PASS`` in ``flow/pip_array.mk``). The egress
registers need another answer: their delay stages each sit behind a
clock gate of their own, and the zone is full.

Not done in these trials: detailed routing, extraction and sign-off; the
count of H2's global-route overflow.
