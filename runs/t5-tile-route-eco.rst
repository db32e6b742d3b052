==============================
T5: tile at its final outline
==============================

The five-slot tile was taken again from synthesis to GDS on the outline
that run T4's growth gave (growth 1.13: core 73.440 x 117.720 um, die
75.600 x 119.880 um), with the port buses kept whole, the scan chains
declared, smaller clock clusters (24 sinks within 50 um) and a 20% slew
and capacitance margin in the repair after global routing.

Lines from the stage logs::

    place: 26532 cells without taps, SLVT 6.8% of them
    place: setup at ss, worst 44.4 ps, total 0.0 ps
    cts: mean clock arrival after repair, 228.1 ps at ss, 144.2 ps at ff
    global_route: setup at ss after repair, worst 11.2 ps, total 0.0 ps
    global_route: hold at ff after repair, worst 14.0 ps, total 0.0 ps
    Total          1136665        520485           45.79%             0 /  0 /  0
    route: 0 violations left by the router

Detailed routing took 2 h 54 min on eight threads. The router needed
nine rounds after its first pass to clear the last 62 violations.

ECO on the routed tile
----------------------

On the extracted wires one path missed setup by 0.9 ps and 18 pins were
over the 320 ps slew limit at SS (worst 348 ps). Detailed routing moves
the extracted slews up to 28 ps above the global-route estimate, which
the 20% margin did not fully cover.

A first ECO resized and buffered cells and routed the changed nets
again. Its router marked 1,741,688 violations in the first pass and was
stopped. The ECO stage (``flow/eco.tcl``) now only turns cells SLVT. The
flavours share a layout but for the implant, so no wire changes. It takes
the drivers of the pins over the slew limit and the cells on paths within
3 ps of missing setup, in rounds until none is left::

    eco: round 1, 18 cells turned SLVT
    eco: round 2, 0 cells turned SLVT
    eco: setup at ss after repair, worst 14.1 ps, total 0.0 ps
    eco: hold at ff after repair, worst 9.5 ps, total 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Setup WNS at SS (ps)
     - -0.9
     - +14.1
   * - Hold WNS at FF (ps)
     - +9.5
     - +9.5
   * - Pins over 320 ps slew at SS
     - 18 (worst 348 ps)
     - 8 (worst 338 ps)

Eight pins stay over the limit. Their drivers are SLVT already, and a
stronger driver or a buffer needs the nets routed again.

Final figures::

    final: mean clock arrival after routing, 225.6 ps at ss, 139.6 ps at ff
    final: setup at ss after routing, worst 14.1 ps, total 0.0 ps
    final: hold at ff after routing, worst 9.5 ps, total 0.0 ps
    final: cells and taps 4771.0 um2 over a core of 8645.4 um2, utilization 55.2%

The routed utilization is 55.2% against the 54% target. The outline
allowed for 13% growth from the scanned netlist, and the clock tree, hold
buffers and port buffers took a little more.

Sign-off
--------

A full ``signoff run`` in both modes at SS, TT and FF ended::

    SIGNOFF OPEN pip_tile (not signed off): 26 passed; open: electrical, record;
    not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check passed but electrical, whose eight pins are listed in
``signoff/pending``, and record, since ``runs/signoff.csv`` had no row for
the tile yet. A second full run with ``--record`` wrote the tile's figures
to ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN pip_tile (not signed off): 26 passed; open: electrical;
    not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures from the report::

    setup_slack_ns 0.014111       hold_slack_ns 0.011288
    clock_latency_ns 0.2256       clock_skew_ns 0.0360      clock_slew_ps 56.4
    utilisation_pct 55.19         placed_cells 30760        registers 5303
    power_mw 27.58                ir_drop_pct 0.384         drc_violations 0

An earlier run on the same ECO, with extraction in the ECO's own session,
failed LVS: four M2 patches of the router were missing from the GDS
(``gds/wires``). Extraction now runs in a session of its own.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets
     - pass
   * - Scan shift
     - pass, 16 chains, 5,303 flops
   * - Four-state outputs after reset
     - pass
   * - SLVT share
     - pass, 7.7% of 30,760 cells
   * - Flat timing, the tile alone, SS and FF in both modes
     - pass; func at SS setup +14.1 ps, at FF hold +11.3 ps; boundary
       hold at FF +18.5 ps in func and +38.7 ps in shift
   * - Insertion and skew, the tile alone
     - pass; insertion 250.1 ps, skew 36.0 ps, hand-off -12.3 to +1.3 ps
   * - IR drop in the eight bump phases
     - pass; tile's own drop at most 0.845% (phase 7, VSS) at 1.25 times
       the workload, against 1.0%

The IR check first ran with the top's M8 straps every bump pitch for each
rail and failed in every phase (tile's own drop 1.03% to 1.105% on VDD,
4.07% from the bumps). With M8 straps every half pitch for each rail, as
the top's grid now lays them, the table reads::

    ir: phase net   whole%   mV   top-to-M7%  tile%
    ir:     4 VSS    2.479  17.35     2.138   0.842
    ir:     7 VSS    2.439  17.08     2.098   0.845
    ir:     2 VDD    1.354   9.48     0.783   0.730

The part from the bumps to the M7 straps over the tile reaches 2.14% on
VSS, over the top's 2.0%. VSS has one row of bumps on the 139.9 um die
against VDD's two, and that is listed for the top.
