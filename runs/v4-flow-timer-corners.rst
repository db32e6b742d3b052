=====================================
V4: the flow's timer against sign-off
=====================================

The ECO, fix and final stages of both levels read the flow's timing with
both corners loaded, and disagreed with sign-off by more than 1 ps: on
R1b's database the fix stage read the worst hold at FF at 3.8 ps where
sign-off read +0.23 ps, and R1's ECO read 3.6 ps where sign-off read
-0.18 ps. V4 timed the worst paths of sign-off's reports on R1b's final
databases point by point, in a session set up as those stages are and in
one set up as sign-off is.

Causes
======

The SPEF was read once, without ``-corner``. The fast corner's nets then
kept the slow corner's pin capacitances (``core_clk``'s input, for
example, at 1.6980/1.9817 fF against 1.9594/2.2274 fF), so clocks at FF
arrived 7.05 ps early on average (mean 313.95 against 321.00 ps).

With both corners loaded, the port budgets count from one reference
register for both, where sign-off picks one for each corner. The timer
keeps one reference pin for a port's ``-max`` and ``-min`` delays alike,
so the two cannot be given separate registers in one session.

.. list-table::
   :header-rows: 1

   * - Path, top, func
     - Both corners, one SPEF read
     - SPEF read for each corner
     - One corner, as sign-off
     - Sign-off
   * - setup at SS, ``ctx_in_data[481]`` to ``link_data[481]``: reference register
     - ``instr_q[127]``
     - ``instr_q[116]``
     - ``eng_req_key[1004]``
     - ``eng_req_key[1004]``
   * - its slack
     - 3.03 ps
     - 3.05 ps
     - 4.54 ps
     - 4.5 ps
   * - hold at FF, tile 7 into ``u_egress.delay_data[205]``: launch clock
     - 179.27 ps
     - 182.30 ps
     - 182.30 ps
     - 182.3 ps
   * - capture clock
     - 350.16 ps
     - 357.90 ps
     - 357.90 ps
     - 357.9 ps
   * - its slack
     - 4.93 ps
     - 0.23 ps
     - 0.23 ps
     - 0.2 ps

Derates, CRPR, clock propagation, the mode (the flow's constraints against
the func ones), the tile's Liberty and the extraction (the flow's SPEF
differs from sign-off's only in its date line) were each measured at 0.
At the tile, the one SPEF read put hold at FF at 9.53 ps against
sign-off's 11.18 ps.

Fix
===

The stages read the SPEF for each corner (``read_spef_per_corner``), and
the ECO's report and the final stage take their figures from one session
per mode and corner (``flow/corner_timing.tcl``), which reads that mode's
constraints with sign-off's reference register (commit ``9189463``).
Rerun on R1b's databases, the final stage printed::

    final: func at ss after routing, setup worst 4.5 ps, total 0.0 ps; hold worst 4.8 ps, total 0.0 ps
    final: shift at ss after routing, setup worst 560.3 ps, total 0.0 ps; hold worst 4.8 ps, total 0.0 ps
    final: func at ff after routing, setup worst 184.6 ps, total 0.0 ps; hold worst 0.2 ps, total 0.0 ps
    final: shift at ff after routing, setup worst 723.8 ps, total 0.0 ps; hold worst 0.2 ps, total 0.0 ps

against sign-off's 4.540/4.791, 560.298/4.791, 184.629/0.233 and
723.816/0.233 ps, and the tile's final stage 16.7/30.8 and 177.8/11.2 ps
in func against sign-off's 16.655/30.776 and 177.838/11.181 ps.

What stays open
===============

The repair sessions (the ECO's rounds, its hold repair and the fix stage)
still load both corners, so their port budgets count from one register:
about 1.5 ps pessimistic for setup at SS and 0.9 ps for hold at FF on port
paths, which their margins cover. With the SPEF read per corner the fix
stage found 202 endpoints within its 5 ps hold margin on R1b's ECO
database (15 before), 190 of them into the egress; the ECO's own hold
repair now sees them first. The ECO's clock, cell and route parts and the
tile's ECO were not rerun in V4; run R2 is the first full run with the
change.
