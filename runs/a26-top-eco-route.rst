=======================================================
A26: the top's ECO with delay cells and routing; A27
=======================================================

The top built by ``make`` from an empty build folder on a new machine,
seven threads, its stages up to detailed routing on the abstract of the
tile of run T8 and from the ECO stage on with T8's routed views, flow of
commit ``864507f`` (A24's for the top) with the ECO stage of ``a17fc01``. A27 is a
trial of the same ECO that routes every net again, in a worktree of its
own.

Stages up to detailed routing
-----------------------------

From the stage logs (``build/pip_array/*/*.log``) and the run's table of
times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Floorplan, grid, global placement, placement
     - 18,015 cells without taps after placement, setup +83.6 ps
     - 16, 73, 119, 122 s
   * - Clock tree
     - mean arrival 483.8 ps at SS, 311.7 ps at FF; setup +13.0 ps
     - 209 s
   * - Global route with its repairs
     - no overflow; 2,287 input port buffers turned into delay cells;
       setup -48.8 / -12.5 ps and hold -69.5 / -3.5 ps before / after the
       repair
     - 192 s
   * - Detailed route
     - 8,886 violations after the first pass, then 1,690, 1,524, 223,
       102 ... 2, 1 and 0 after the 21st and last allowed pass
     - 1 h 0 min 7 s

A24, on the same flow and floorplan, left two shorts to VDD after its
last pass; A26's router ended at 0. The two runs' global routes differ
slightly (A24: setup -8.2 ps after the repair), since A26's tile abstract
comes from T8's clock tree stage on this machine.

The ECO stage
-------------

A24's ECO turned cells into other flavours only, so the hold misses on
paths whose cells were already the slowest flavour, and the router's
shorts, stayed. The stage (``flow/pip_array_eco.tcl``) now ends with a
fourth part, in a session of its own on the flavour rounds' database and
the routed wires' parasitics:

1. Clock pins whose slew at SS is over ``ECO_CLOCK_SLEW`` (60 ps) move,
   with the other such pins of their leaf net, to a buffer of the tree's
   kind placed halfway between the leaf buffer and them. The tiles' clock
   pins are left on their branches. On A26's routed wires the worst
   clock pins read 68.2 ps at SS and 64.5 ps at TT (scratch sessions
   with one corner loaded), so 60 ps at SS stands for about 57 ps at TT.
2. ``repair_timing -hold`` with a margin of 5 ps (``ECO_HOLD_MARGIN``).
3. The endpoints that the repair leaves within the margin (RSZ-0064)
   each get a delay cell of their own right ahead of the pin, the
   smallest of ``ECO_HOLD_CELLS`` that meets the margin, where setup at
   the pin is at least 60 ps before and 10 ps after.
4. The new cells are legalized with every other cell locked; the nets
   whose pins changed or moved, and the nets that the route stage's
   report names in a violation, lose their wires; the global route is
   updated and the router runs on the routed database, in at most as
   many passes as the route stage.
5. The routed database is extracted in a session of its own and the
   stage prints its timing on those wires, at SS and FF.

A router stop on a pin without an access point (DRT-1231) restarts the
part with that pin's net routed again as well; it did not happen here.

Before the delay cells, the flavour rounds had left hold at FF at -13.0
ps (-203.3 ps in all): ``eng_rsp_valid[7]`` into tile 7's response valid
register through a port buffer that also feeds the response clock gate's
enable, with 152 ps of setup to spare, and the response data registers
of tiles 6 and 7 and egress delay registers. The repair inserted 78 hold
buffers and left 91 endpoints within the margin, all response data
registers of tiles 6 and 7; each got a delay cell (86 HB1xp67, 5
HB2xp67), leaving them 10.7 to 15.3 ps of hold and 36.8 to 48.3 ps of
setup on the estimates. The two clock splits moved seven link registers
of the ingress clock and ten egress delay registers.

.. list-table::
   :header-rows: 1

   * - ECO step
     - Setup at SS
     - Hold at FF
   * - Before repair (routed, extracted)
     - -3.9 ps
     - -18.8 ps, -544.1 ps in all
   * - Clock branches balanced: 342 delay cells turned slower, branches
       469.6 to 519.0 ps at SS (442.7 to 513.7 before)
     - +0.2 ps
     - -17.5 ps
   * - Two rounds of cells, 8 turned
     - +0.2 ps
     - -13.0 ps, -203.3 ps in all
   * - Clock splits, 78 hold buffers, 91 delay cells, routed again
       (extracted in the stage)
     - +0.1 ps
     - +5.0 ps (SS: +5.3 ps), no endpoint missing
   * - Final stage
     - +0.1 ps
     - +5.0 ps

The router took 342 nets of 171 new or moved cells: 565 violations after
its first pass, then 415, 403, 14, 7, 6, 6, 1 and 0, in 31 min 31 s on
seven threads. The whole stage took 37 min 1 s, the final stage 52 s and
the stream 14 s. The final stage reads 83.9% of the core with the tiles
counted (76,542.5 of 91,182.2 um2).

Two attempts before this one failed, and are kept as lessons:

- The first, whose part 4 had only the hold repair, routed clean (433
  violations after the first pass, 0 after the eighth) and read hold
  -8.0 ps at FF at 51 endpoints (the repair had inserted 40 buffers and
  stopped on RSZ-0064). Its stage then failed after the router: the
  stage script had been edited while the stage ran, and an OpenROAD
  session reads its script as it goes, so the session that came back
  from the next part read the rest of a different file. Make deleted the
  database. No stage script is edited while a stage that runs it is on.
- The second stopped at its first clock split: ``insert_buffer``
  appends a number to the net name that it is given, so the net was not
  found by name; the new buffer and net are now found from a moved pin.

Sign-off
--------

``signoff run signoff/pip_array.toml -j 14 --record`` on the final
database above, with T8's routed views and T8's tile sign-off run, 24 min
27 s::

    SIGNOFF FAIL pip_array (not signed off): 25 passed; failed: routing, lvs, clocks; open: slack

Routing, LVS and clocks failed only on their pending rows, under which
nothing failed any more: the router's shorts are gone, LVS matches, and
no clock pin is over the slew limit at TT. Hold passed at every corner.
Setup missed at one endpoint by 0.05 ps at SS in func:
``eng_rsp_data[398]`` into tile 6's ``rsp_data_out[14]``, through two
HB4xp67 delay cells of which the ECO's hold repair had added the second
(``hold10411``), leaving 40.5 ps of hold at FF; the stage's own timer
read +0.1 ps there. The hold repair leaves setup as low as it may, with
the new cells' wires taken from wire-load models (EST-0027); giving it a
setup margin of ``ECO_GUARD`` (trial A28, which reran the stage) changed
none of its 78 cells, and A28 was stopped after the router's first pass
(565 violations, as A26's).

The fix is a flavour turn on the routed wires: the stage's last part
(step 5 above) now first turns one cell faster on each setup path within
``ECO_SETUP_MARGIN`` (3 ps), where hold keeps ``ECO_GUARD``. That part
was run on A26's ECO database in a session of its own with the committed
script (``ECO_PART=report``), rather than the whole stage again: the
stage's earlier parts are the same, as A28's rerun showed up to its
router's first pass. It turned ``hold10411`` and ``hold10412`` from RVT
to LVT (two setup paths within 3 ps) and read setup +5.9 ps at SS and
hold +5.0 ps at FF, as the final stage then did. The stage's fingerprint
was brought up to the new script and the final and stream stages run by
make.

The sign-off run again, with the pending rows of slack, routing, LVS and
clocks removed, 21 min 31 s::

    SIGNOFF PASS pip_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +5.8 ps and hold +1.8 ps at their worst corners, 39,842 timed
endpoints, 243,090 um of wire, 248.16 mW with each tile at its own 27.99
mW, static drop 1.18% on VDD and 1.38% on VSS against 1.6%, DRC clean in
the 185 of 924 windows that the deck ran on (``runs/signoff.csv``).

The project's own checks
------------------------

Run on the same databases (``make check check-clock-skew
check-flat-timing DESIGN=pip_array``):

- The floorplan check on A26's placement passes the east zone (59.9%
  against 60%, A12: 60.0%) and fails five context output pins that are
  not level with their egress register's row (``ctx_out_data[25]``,
  ``[2]``, ``[449]`` and two more): since A24 each band column of the
  egress takes every second row.
- Clock skew at SS on both levels' extracted netlists: insertion 548.8
  ps against 595, skew 82.9 ps against 100 (A12: 101.8, a miss), the
  tile pins' insertion 244.5 to 257.1 ps; the hand-offs from the ingress
  to tile 0 (53.3 ps apart) and from tile 0 to tile 1 (27.3 ps) miss 25
  ps, the other six and tile 7 to the egress (+1.9 to +21.8 ps) are
  within.
- Flat timing, both levels flat: setup -9.8 ps at SS in func
  (``eng_rsp_data[400]`` into tile 6's ``rsp_data_out[16]``), hold -1.2
  ps at SS on a boundary path (tile 4's ``eng_req_key[98]`` into the
  top's ``eng_req_key[610]``) in func and shift, and -0.0 ps at FF
  (``g_tile[4].instr_q[160]`` into tile 4's decode register). A12 read
  -19.1 ps of setup and -73.9 ps of hold. Sign-off times the tiles by
  their Liberty and passes; the flat check counts the port budgets from
  the mean arrival of every register of both levels: on the setup path
  its input budget starts at 553.6 ps, sign-off's at 537.7 ps, which
  accounts for the setup miss. The hold misses on tile boundary paths
  are not yet explained.

A27: every net routed again (stopped)
-------------------------------------

With ``ECO_ROUTE_ALL = 1`` the same part destroys the wires of every
signal and clock net and routes them within their guides. Its router
read 8,928 violations after the first pass, as the route stage does,
then 1,690, 1,579, 225, 108, 82, 69, 64 and 64 after the ninth, 45
minutes in, when A26's incremental route had ended clean; A27 was
stopped. The incremental route is the flow's; ``ECO_ROUTE_ALL`` is left
unset.
