===========================
T4: first routed tile
===========================

The tile (five slots) was taken from placement through clock tree, global
route, detailed route, fill and extraction, streamed to GDS, and given a
full ``signoff`` run in both modes at SS, TT and FF.

The clock tree uses SLVT BUFx12 buffers and clock gates from the clock pin
at the centre of the north edge. Repair after the tree and after global
route kept 5 ps of setup and 10 ps of hold margin. The router finished with
no violation::

    cts: mean clock arrival after repair, 239.1 ps at ss, 149.8 ps at ff
    global_route: setup at ss after repair, worst 5.9 ps, total 0.0 ps
    global_route: hold at ff after repair, worst 10.0 ps, total 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.

``signoff`` passed lock, design, bench, coverage, mutants, size,
crossings, placement, grid, routing, DRC, LVS, corners, parasitics, slack,
sdc, constrained, exceptions and goals, and ended with SIGNOFF FAIL on:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Tool's line
     - Cause and fix
   * - gatesim, power, ir
     - the final netlist lacks the RTL's ports ctx_in_ptr, ctx_in_data,
       ctx_in_tag, instr_data, cfg_addr and 8 more
     - Synthesis split the port buses into escaped one-bit ports. It now
       splits internal nets only, so the ports stay buses.
   * - equiv, rtl
     - 5303 of 5303 registers' next states differ from the synthesised
       netlist
     - The scan chains were not declared. ``[[inserted]]`` now holds
       ``scan_en`` at 0 and names the scan ports.
   * - structure
     - 81 unread inputs not listed under [[allow]] what = "unread_input":
       instr_data[191], ...
     - Reserved bits and the fields of ALU slot 5 are listed, by a file
       that ``scripts/unread_bits.py`` writes from ``ALU_SLOTS``.
   * - clocks
     - slew/func/TT 60.923 ps (at most 60); 9 of 5303 pins over
     - Routed leaves read about half again the placement's slew. Clusters
       of 24 sinks within 50 um, down from 30 within 60.
   * - electrical
     - slew/func/SS 142 pins over; worst _23730_/B1 0.3713 ns (at most 0.32)
     - Extraction reads slews about a tenth above the global-route
       estimate. Electrical repair keeps 20% of slew and capacitance margin
       and runs again after timing repair.
   * - record
     - runs/signoff.csv has no row for pip_tile
     - Recorded after a run without failures.

Figures from the run::

    setup_slack_ns 0.00319        hold_slack_ns 0.004819
    clock_latency_ns 0.2424       clock_skew_ns 0.0505
    utilisation_pct 56.81         placed_cells 29607
    drc_violations 0              router_violations 0

The routed utilization is 56.8% against the 54% target. Cells and taps
grew 12.8% from the scanned netlist, not the 7% that the outline allows
for. The next outline takes the growth that this run measured.

Not judged here: flat timing with the top, IR drop in the eight bump
phases, and the hold margin that flat timing needs (4.8 ps at FF is left,
against the 10 ps the repair aimed at).
