====================================================
F1: flat timing in shift mode against sign-off (A12)
====================================================

Run A12's own flat timing check passed ``shift`` at both corners (hold
+37.5 ps at SS, +15.7 ps at FF), while sign-off's timing check of the same
run lists hold misses in ``shift`` at the egress registers' scan inputs:
913 endpoints at SS and 1,585 at FF, the worst -73.9 ps and -73.8 ps. Both
read the same SDC (``constraints/pip_array_shift.sdc``). The check was run
again on A12's final databases (the top's netlist and SPEF, the tile's
netlist and SPEF read for each of the eight instances), four threads, one
corner and mode a session, and the endpoints of sign-off's report were
traced in its session.

What was compared
-----------------

Sign-off's worst shift path at SS (its ``hold.rpt``), against
``report_checks -path_delay min -to`` the same pin in the check's session
before and after the change::

    sign-off, shift, SS
        0.4252 ^ eng_req_key[1010]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        0.4838 v u_egress.delay_data[1072]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        0.4341 ^ u_egress.g_delay[2].u_gate.gate/GCLK (ICGx1_ASAP7_75t_SL)
        0.5662 ^ u_egress.delay_data[1072]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       -0.0739   slack (VIOLATED)

    check before, shift, SS
        No paths found.
        report_arrival u_egress.delay_data[1072]$_DFF_P_/CLK
        (core_clk v) r ---:--- f 5530.82:5608.04

    check after, shift, SS
        425.1779 ^ eng_req_key[1010]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        483.7564 v u_egress.delay_data[1072]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        434.0774 ^ u_egress.g_delay[2].u_gate.gate/GCLK (ICGx1_ASAP7_75t_SL)
        566.1738 ^ u_egress.delay_data[1072]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -73.8657   slack (VIOLATED)

At FF the check now reads the three worst endpoints of sign-off's report
to 0.1 ps: ``u_egress.delay_data[589]`` -73.8 ps (sign-off -73.8),
``[1072]`` -73.0 ps (-73.0) and ``[1013]`` -70.3 ps (-70.3). Setup in
``shift`` agrees too (+567.6 ps at SS, +729.2 ps at FF). In ``func`` the
check read the same -73.9 ps at that pin before the change, so the flat
design and its parasitics were never the difference.

Cause
-----

The check left out every register behind a clock gate in ``shift``. The
SDC holds ``scan_en`` at 1, which reaches the SE pin of all 436 clock
gates (36 of the top's, 50 in each tile). The ICG's Liberty has an
unconditional CLK to GCLK arc (rise and fall) and two conditional falling
arcs. With SE at 1, OpenSTA disables the unconditional arc by constant
and keeps only the falling arc under ``ENA+(!ENA*SE)``::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 16.64:18.50
      v -> v 17.06:19.32
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 17.06:19.32

The registers behind the gate then see a falling edge and no rising one.
They are not unclocked to the timer, so nothing is reported, and their
paths have no check. On A12 at SS, 48,136 of the 48,302 register clock
pins took no rising edge in ``shift``, and 64 of them (tile 0's response
registers, whose gate also has its enable held at 0) took no edge at all.
The check timed the other 166 registers only, and its worst hold was a
stage of the fabric reset synchronizer. Sign-off times the gated
registers, so its report is the right one.

Fix
---

- ``scripts/flat_design.tcl``: after the SDC is read, every clock gate
  with an input held at 1 has its constant enables set to unknown for the
  timer (``set_logic_dc``), so that it passes both edges as an open gate
  does. Both own timing checks share this. In ``func`` no gate is held
  open, and the results there are unchanged.
- ``scripts/flat_timing.tcl``: every register clock pin must see both
  edges of its clock. A pin that lacks one is traced back through buffers
  and inverters; behind a gate whose enables are all held at 0 it is
  counted and left out (tile 0's 64 response registers in ``func``), and
  otherwise the check fails with ``clock edges``.
- Two bad inputs: ``flat_timing_shift_late_gated_clock`` clocks the first
  egress delay register, behind its stage's gate, 150 ps late at FF in
  ``shift``; ``flat_timing_gate_held_open`` holds that gate's enable at 1
  after the check has set the constants to unknown, at SS in ``shift``.

Results on A12
--------------

``make check-flat-timing`` with the ``FLAT_*`` netlists and SPEF of A12,
before (commit ``b6191b2``) and after the change (commit ``fc3946a``),
slack in ps. The ``func`` sessions were run after the change only. Their
figures equal those that the A12 record gives, where it gives them.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Boundary setup
     - Boundary hold
     - Result
   * - ss-shift, before
     - +700.9
     - +37.5
     - +4549.6
     - +126.3
     - pass
   * - ff-shift, before
     - +798.4
     - +15.7
     - +5053.4
     - +20.6
     - pass
   * - ss-shift, after
     - +567.6
     - -73.9
     - +4549.6
     - +8.1
     - FAIL
   * - ff-shift, after
     - +729.2
     - -73.8
     - +5053.4
     - -17.2
     - FAIL
   * - ss-func, after
     - -19.1
     - -73.9
     - +22.0
     - +8.1
     - FAIL
   * - ff-func, after
     - +133.9
     - -73.8
     - +328.2
     - -17.2
     - FAIL

``make check-flat-timing-cases`` on A12's databases: all four bad inputs
fail with their expected lines, the two older ones as on A7, the new ones
so::

    flat_timing_shift_late_gated_clock: failed as expected: flat timing: FAIL, hold in shift at ff: -161.4 ps, g_tile[7].u_engine_retime.rsp_data_out[14]$_DFF_P_/QN to u_egress.delay_data[0]$_DFF_P_/SI
    flat_timing_gate_held_open: failed as expected: flat timing: FAIL, clock edges in shift at ss: 530 registers lack one edge of their clock or both, the first u_egress.delay_data[0]$_DFF_P_/CLK

On A12 the ``shift`` sessions fail without any edit, so the late clock
case shows its own endpoint at -161.4 ps, well under the natural -73.8 ps.
Run with the scripts of commit ``b6191b2``, the same case passed
(``flat timing: pass, pip_array in shift at ff``, hold +15.7 ps), since
that check did not time the delayed register.

Left open
---------

- TT is not timed by the check; sign-off reads -73.9 ps there in
  ``shift``.
- The check prints the worst path of each search and does not count the
  failing endpoints.
- On the boundary path from tile 7's ``ctx_out_data[256]`` register
  (``scan_out[7]``) into ``u_egress.delay_ptr[10]/SI``, sign-off, which
  reads the tile's Liberty model, has -62.1 ps at FF and -54.7 ps at SS,
  where the flat check has -17.2 ps and +8.1 ps, in both modes. That
  difference has not been looked into.
- The hold misses themselves stand as listed in ``signoff/pending``.
