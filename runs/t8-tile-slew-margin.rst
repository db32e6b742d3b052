=====================================================
T8: the tile's slews repaired before routing; T9
=====================================================

The tile built by ``make`` from an empty build folder on a new machine,
eight threads, beside the top's run A26 (seven threads), flow of commit
``864507f``. T9 is a trial of the global route's layer adjustments on
T8's clock tree database, in a worktree of its own; it was stopped after
the router's first pass.

The change
----------

T6 and T7 buffered seven nets on the routed tile, whose extracted slews
read up to 1.5 times the global route's estimate (338 ps against 229 ps
on ``net2985``), and routed them again: 1 h 47 min of the router for 19
nets (T7), which kept ``make signoff`` over six hours. The cause is that
the repair before routing aimed at 256 ps (20% under the 320 ps limit),
which covers a rise of 1.25 times, not 1.5. T8's global route stage aims
40% under the limit (``GLOBAL_ROUTE_SLEW_MARGIN = 40`` in
``flow/pip_tile.mk``): 192 ps there covers 288 ps extracted, under the
ECO's 300 ps. The ECO stage (``flow/eco.tcl``) now runs the router only
when a cell was added, resized or moved; the SLVT turns keep every wire,
since the kit's flavours of a cell have the same pins and obstructions
and differ only in their implant layers (the three cell LEFs compared).
The ECO no longer routes T6's scan net ``net7447`` by name.

Figures
-------

From the stage logs of the run (``build/pip_tile/*/*.log``):

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - Global route repair, slew buffers
     - (margin 20%)
     - 602 in 291 nets, then 85 in 52 nets
   * - Global route, setup at SS / hold at FF after repair
     - +11.2 / +14.0 ps
     - +10.3 / +14.6 ps
   * - Router's violations after each pass
     - 20,942, 7,526, 6,910, 652, 199 ... 62 ... 0
     - 20,915, 7,962, 7,155, 705, 163, 86, 10, 2, 2, 0
   * - Detailed route
     - 2 h 49 min 57 s (older machine)
     - 59 min 59 s
   * - ECO
     - 11 buffers in 7 nets, 19 nets routed again, about 1 h 47 min
     - 12 cells turned SLVT, no net over 300 ps, router not run, 2 min
       5 s
   * - Worst slew after routing
     - 299.0 ps
     - 275.4 ps
   * - Setup at SS / hold at FF, final stage
     - +13.3 / +9.5 ps
     - +16.7 / +9.5 ps
   * - Cells and taps over the core
     - 55.2%
     - 56.1% (4,847.2 of 8,645.4 um2)

This machine ran the tile's stages about 2.5 times as fast as the one of
T7 (global placement 2 min 41 s against 5 min 44 s; the router's first
pass 9 min against 19), so the two detailed routes' times are not
comparable; their passes are. T8's router needed ten passes, T7's
eighteen. The ECO's two minutes replace an incremental route whose first
pass alone reached the whole tile.

The cost is area: 0.9 points of utilization, which the open item
``tile_utilization`` carries.

Sign-off
--------

``signoff run signoff/pip_tile.toml -j 7 --record`` on T8's final
database, 11 min 0 s::

    SIGNOFF PASS pip_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +16.7 ps, hold +11.2 ps, 313,168 um of wire, 27.99 mW, cell area
4,809 um2 (``runs/signoff.csv``). DRC ran on 36 of the die's 96 windows.

T9: layer adjustments (not kept)
--------------------------------

T8's global route put 54% of M2's and 62% of M3's capacity to use, but
38%, 44% and 16% of M4, M5 and M6's. T9 set the adjustments per layer
(``GLOBAL_ROUTE_LAYER_ADJUSTMENTS``: M2 0.4, M3 0.35, M4 0.2, M5 0.2, M6
0.1) to move wires up. A first try with M2 0.55 and M3 0.45 did not end
the global route's overflow rounds and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - Global route demand M2 / M3 / M4 / M5 / M6 (gcell tracks)
     - 116,646 / 189,316 / 90,304 / 100,565 / 23,654
     - 96,169 / 169,154 / 109,549 / 119,596 / 44,036
   * - Wire length of the first global route
     - 370,700 um
     - 384,642 um
   * - Setup at SS before / after the repair
     - -25.7 / +10.3 ps
     - -42.9 / +4.8 ps
   * - Cells and taps after the repair
     - 4,847 um2
     - 4,918 um2
   * - Router's first pass
     - 20,915 violations, 9 min 0 s
     - 18,672 violations, 10 min 12 s

Moving a fifth of the lower layers' wires up cut the first pass's
violations by a tenth, and cost 71 um2 of repair buffers and 5.5 ps of
setup. The router's time is not set by the global route's layer split,
and T9 was stopped after its first pass.
