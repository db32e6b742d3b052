=====================================================
V3: the own timing sessions' port budget reference
=====================================================

Sign-off's timing passed on A26 where two of the project's own sessions
failed: the hand-off timing in shift at FF (23 hold misses, -6.1 ps) and
the flat timing check at SS (setup -9.8 ps at ``eng_rsp_data[400]``).
Both counted the port budgets from another register than sign-off does.

The constraints take the budgets' reference from ``at_mean_arrival``
(the sign-off command's SDC helper): the register nearest the mean clock
arrival of the design's registers. Sign-off picks ``g_tile[0].instr_q[56]``
at SS and ``g_tile[0].instr_q[152]`` at FF for ``core_clk``, in both
modes (its ``effective.sdc``).

Causes
======

Hand-off in shift. The constraints hold ``scan_en`` at 1, which reaches
the SE pin of the clock gates, and an ICG with an enable held at 1 passes
no rising edge in the timer. The session opened those gates only after
the constraints were read, so when the reference was picked only 61 of
the top's 5,779 ``core_clk`` registers had an arrival. At FF their mean
was 309.2 ps and the pick ``g_tile[5].u_engine_retime.req_valid_out``,
11.4 ps earlier than sign-off's; the inputs' hold paths then started
earlier and missed.

Flat timing. Flat, the tiles' registers have arrivals too, so the mean
took 48,139 registers (517.7 ps at SS) and picked
``g_tile[1].u_tile/ctx_out_data[207]``, whose late arrival lies 15.5 ps
after sign-off's reference. Sign-off sees the tiles only through their
Liberty, and the array's budgets count from the mean at the top's own
registers (502.1 ps at SS, Chip integration, Clocks).

Fix
===

While the constraints are read, the SDC helper's list of registers is
narrowed in the project's own sessions (``narrow_reference`` in
``scripts/timing_procs.tcl``): the held gates are opened first, and only
registers directly under the top count. Each session prints the register
that its budgets count from, with its early and late arrival.

Result
======

Scripts of commit ``8f4018f`` on A26's final databases and SPEF (T8's
tile); references as early / late arrival in ps.

.. list-table::
   :header-rows: 1

   * - Session
     - Reference before
     - Reference after
     - Figure before
     - Figure after
   * - hand-off, func, SS
     - ``instr_q[56]`` 466.2 / 538.1
     - the same
     - setup +5.8, hold +5.3
     - the same
   * - hand-off, shift, SS
     - 477.9 / 545.5
     - ``instr_q[56]`` 466.2 / 538.1
     - hold +5.6
     - hold +5.3
   * - hand-off, func, FF
     - ``instr_q[152]`` 298.4 / 341.9
     - the same
     - hold +1.8
     - the same
   * - hand-off, shift, FF
     - 287.0 / 329.8
     - ``instr_q[152]`` 298.4 / 341.9
     - hold -6.1, 23 misses
     - hold +1.8, none
   * - flat, func, SS
     - tile register, late 553.6
     - ``instr_q[56]``, late 538.1
     - setup -9.8
     - setup +5.8
   * - flat, func, FF
     - late 354.6
     - ``instr_q[152]``, late 341.9
     - setup +167.4
     - setup +180.0

The ``fab_clk`` references equal sign-off's in every session. The tile
timed alone (``FLAT_TOP=pip_tile``) counts from ``s1_source[1]``, as the
tile's sign-off does, and passes at SS in both modes.

The flat check still fails on hold, which the reference does not touch:
-1.2 ps at SS from tile 4's ``eng_req_key[98]`` into the top's
``eng_req_key[610]``, and -0.0 ps at FF from the top's
``g_tile[4].instr_q[160]`` into tile 4's decode register, both paths
between registers across a tile's boundary. ``check-clock-skew`` reads
A26's figures unchanged.

Every bad input of the flat and skew checks still fails. A new one,
``flat_timing_tile_reference``, rewrites the func constraints to count
from the tile register of before and fails with "setup in func at ss:
-9.8 ps, eng_rsp_data[400]".

Not run: the flat hand-off at FF (``timing-handoff-tiles-ff``), TT, and
the tile alone at FF.
