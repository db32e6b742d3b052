=================================
V1: hand-off timing at SS and FF
=================================

The array goes to chip integration with its timing at SS and FF. Each
level is timed from its final stage's netlist and SPEF in both modes,
one mode at one corner in a session of its own, since with several
corners loaded a generated clock's latency mixes them. The top takes its
tiles by their Liberty, as the chip will, and is timed once more flat,
each tile instance with its own netlist and SPEF, for the paths through
the ports of every tile. The tile's Liberty is checked against the
tile's own timing at SS, TT and FF.

The tile's figures come from run T6's final database with the scripts of
commit ``19223d0``. The top's are development figures from run A12's
final databases, whose tiles are those of run T5. The final top run has
not been made. The top's sessions were run as scripts on copies of
A12's files, with the environment that the make rules give, because a
make of the top would rebuild it from its stage fingerprints.

Reports
-------

Each session writes into ``build/DESIGN/timing_handoff/``, under the
name ``LEVEL_MODE_CORNER``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``.setup.rpt``, ``.hold.rpt``
     - the five worst paths of each path group
   * - ``.inputs_setup.rpt`` and the like
     - the five worst paths from the level's inputs and to its outputs
   * - ``.boundary_setup.rpt``, ``.boundary_hold.rpt``
     - flat, the five worst paths through each tile's inputs and outputs
   * - ``.groups``, ``.boundaries``
     - the rows of the summary tables
   * - ``summary.txt``, ``tiles_ss.txt``, ``tiles_ff.txt``
     - the summary tables of ``make timing-handoff`` and of
       ``make timing-handoff-tiles-ss`` and ``-ff``

A failing endpoint has negative slack and is counted once in its group.

Tile (T6)
---------

``make timing-handoff DESIGN=pip_tile``::

    level           mode   corner group          setup ps   hold ps  setup failing  hold failing
    pip_tile        func   ss     core_clk          +13.3     +31.0              0             0
    pip_tile        shift  ss     core_clk        +5536.4     +31.0              0             0
    pip_tile        func   ff     core_clk         +172.7     +11.3              0             0
    pip_tile        shift  ff     core_clk        +5693.2     +11.3              0             0

    level           mode   corner boundary             side     setup ps   hold ps
    pip_tile        func   ss     pip_tile             inputs      +19.2     +57.5
    pip_tile        func   ss     pip_tile             outputs    +190.2     +78.9
    pip_tile        func   ff     pip_tile             inputs     +172.7     +18.7
    pip_tile        func   ff     pip_tile             outputs    +287.2     +35.4

Setup at SS is the final stage's +13.3 ps. Hold at FF reads +11.3 ps
in ``func`` against the flow's +9.5 ps, because the mode holds
``scan_en`` at 0 where the flow's constraints leave it free.

Top (A12)
---------

The top with its tiles by their Liberty (T5's views), some lines of
``summary.txt``::

    level           mode   corner group          setup ps   hold ps  setup failing  hold failing
    pip_array       func   ss     core_clk          -12.6     -73.9              9           913
    pip_array       func   ss     fab_clk          +620.5     +25.5              0             0
    pip_array       func   ss     path delay       +221.0         -              0             0
    pip_array       shift  ss     core_clk        +5535.4     -73.9              0           913
    pip_array       func   ff     core_clk         +138.0     -73.8              0          1585
    pip_array       shift  ff     core_clk        +5744.7     -73.8              0          1646

    level           mode   corner boundary             side     setup ps   hold ps
    pip_array       func   ss     pip_array            inputs      -12.6     +59.2
    pip_array       func   ss     pip_array            outputs    +106.5     +57.7
    pip_array       shift  ff     pip_array            inputs    +1811.3     -13.9

These agree with A12's sign-off record in ``func`` (-12.6 ps at 9
endpoints, 913 hold misses at SS and 1,585 at FF). In ``shift`` at FF
the hand-off counts 1,646, 61 more than the 1,585 that sign-off's
record gives for both modes, and one input port misses hold there by
13.9 ps. Those endpoints have not been traced.

Flat, with each tile's own netlist and SPEF (``tiles_ss.txt``, the first
tiles and the last)::

    level           mode   corner group          setup ps   hold ps  setup failing  hold failing
    pip_array_flat  func   ss     core_clk          -19.1     -73.9             17           398
    pip_array_flat  shift  ss     core_clk        +5509.6     -73.9              0           398

    level           mode   corner boundary             side     setup ps   hold ps
    pip_array_flat  func   ss     g_tile[0].u_tile     inputs      +25.1    +100.5
    pip_array_flat  func   ss     g_tile[0].u_tile     outputs    +290.6     +82.1
    pip_array_flat  func   ss     g_tile[7].u_tile     inputs      +22.0    +103.8
    pip_array_flat  func   ss     g_tile[7].u_tile     outputs    +405.0      +8.1

and at FF (``tiles_ff.txt``), where tile 7's outputs miss hold into the
egress::

    pip_array_flat  func   ff     core_clk         +133.9     -73.8              0          1280
    pip_array_flat  shift  ff     core_clk        +5725.7     -73.8              0          1280
    pip_array_flat  func   ff     g_tile[4].u_tile     inputs     +392.2      +8.9
    pip_array_flat  func   ff     g_tile[7].u_tile     outputs    +618.0     -17.2

The flat boundary figures equal those of run F1. Flat and by Liberty,
the top counts 17 and 9 setup misses and 398 and 913 hold misses at SS,
and 1,280 and 1,585 hold misses at FF in ``func``.
Two things differ between the two views: the tile's Liberty, which the
next section finds far from the tile's own timing, and the port
budgets, which count from the mean arrival over the top's registers
alone in the one and over the tiles' registers as well in the other.
Their shares have not been separated.

The tile's Liberty
------------------

``make check-liberty DESIGN=pip_tile`` times the tile at each corner on
its final database and SPEF, with the constraints that the views are
written from and without the drivers' file and the derates, as the
timing model is written. It compares 106 arcs with the Liberty of the
views: the setup and hold to ``core_clk`` of 15 inputs (one or more of
each bus), rise and fall; the clock to output of 7 outputs at 1.44, 5.76
and 23.04 fF; and the clock pin's earliest and latest insertion. The
tolerance is 1 ps for setup, hold and insertion and 5 ps for clock to
output (reasons in ``flow/checks_handoff.mk``). It fails at all three
corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs over the tolerance
     - Setup
     - Hold
     - Clock to output
     - Insertion, earliest
     - Insertion, latest
   * - SS
     - 105 of 106
     - 132.9
     - 121.9
     - 142.4
     - 46.3
     - 34.1
   * - TT
     - 106 of 106
     - 101.1
     - 79.3
     - 103.2
     - 37.9
     - 31.6
   * - FF
     - 106 of 106
     - 79.2
     - 57.1
     - 82.6
     - 33.9
     - 35.4

The figures are the largest difference of each kind in ps. Some lines
at SS::

    liberty: setup          ctx_in_valid       rise         -      14.1     147.0  -132.9  s0_gate.gate/ENA over the tolerance
    liberty: output         ctx_out_valid      rise      5.76     299.6     398.5   -98.8  ctx_out_valid$_DFF_P_/QN over the tolerance
    liberty: insertion_min  core_clk           rise         -     141.7     188.0   -46.3  s1_data[385]$_DFF_P_/CLK over the tolerance
    liberty: insertion_max  core_clk           rise         -     200.0     233.8   -33.9  crossbar.a_select[54]$_SDFF_PP0_/CLK over the tolerance

The views' script extracts the parasitics but never reads them into the
timer. Run the same way, ``report_parasitic_annotation`` lists all
31,682 drivers as unannotated, and the model is written on pin loads
alone. A scratch copy of the check that reads no SPEF gives all 106
arcs of the SS Liberty to 0.01 ps. The insertion of 200 ps that the
README gave for the routed tile is that figure.
A12's sign-off, and the top's ECO and final stages, read these models
(T5's, from the same script).

The views' script (``flow/views_timing.tcl``) now writes the extracted
parasitics to a SPEF and reads them back once the output loads are set to
0. Without that second step the model's clock to output tables carry the
SDC's 5 fF on every point, 13 to 14 ps on ``ctx_out_valid`` at SS, since
the timer keeps the load that it first reduced the parasitics with. The
tile's views were written again that way from T6's final database
(stages up to final unchanged; the abstract diff passes), and the check
passes at every corner::

    liberty: pass, 106 arcs at ss within their tolerance
    liberty: pass, 106 arcs at tt within their tolerance
    liberty: pass, 106 arcs at ff within their tolerance

.. list-table::
   :header-rows: 1

   * - Corner
     - Result
     - Setup, hold, insertion
     - Clock to output
     - Early clock to output, not in the model
   * - SS
     - pass, 106 arcs
     - 0.00
     - 4.03
     - 17.0
   * - TT
     - pass, 106 arcs
     - 0.00
     - 3.30
     - 11.6
   * - FF
     - pass, 106 arcs
     - 0.00
     - 2.94
     - 8.9

The clock to output difference is the wire from the output buffer to
the pin, which the model leaves out (4.0 ps on ``eng_req_valid`` at
23.04 fF at SS). The model holds the late clock to output alone, and
the early one is up to 17.0 ps shorter.

``make check-liberty-cases DESIGN=pip_tile`` shifts the setup of
``cfg_we`` in the views' SS model by 5 ps, and the check fails on it::

    liberty_shifted_setup: failed as expected: liberty: FAIL, ss setup of cfg_we (rise): Liberty 35.1 ps, timing 30.1 ps

A12 timed with the mended views
-------------------------------

Sign-off's timing group alone (``signoff run signoff/pip_array.toml
--only timing``, a scratch output folder, not recorded) on A12's final
top with the tile's mended views in place of T5's, hold misses by kind
(the tile's clock to output and insertion now match its extracted
wires, and T6 differs from T5 only by 11 buffers on two nets inside the
tile):

.. list-table::
   :header-rows: 1

   * - Hold at FF, func
     - A12 sign-off (T5's views)
     - Mended views
   * - Endpoints missing at SS, TT, FF
     - 913, 1,251, 1,585
     - 398, 714, 1,187
   * - Tile 7 into the first delay stage
     - 512, worst -63.8 ps
     - 137, worst -12.9 ps
   * - Between egress registers, data and scan
     - 934
     - 394 data, worst -18.8 ps; 558 scan, worst -26.5 ps
   * - Scan paths from band registers (engine request, instruction) into the egress
     - 138, worst -73.8 ps
     - 36, worst -73.8 ps

Most of what A12 read as tile 7's outputs arriving too early at the
egress came from the model: its clock to output was up to 142 ps short
at SS. The largest class is now the scan chain through the egress, which
links registers of different stages, each behind a clock gate of its
own, and enters the egress from registers of other branches in the
bands. Setup is unchanged (-12.6 ps at 9 endpoints).

Targets and times
-----------------

Each session runs on one thread, two at a time, so two threads in all.

.. list-table::
   :header-rows: 1

   * - Target
     - Sessions
     - Time
   * - ``timing-handoff DESIGN=pip_tile``
     - 4
     - 2 min 25 s
   * - ``timing-handoff DESIGN=pip_array`` (A12, run as scripts)
     - 4
     - 3 min 11 s
   * - ``timing-handoff-tiles-ss DESIGN=pip_array`` (A12, run as scripts)
     - 2
     - 8 min 54 s
   * - ``timing-handoff-tiles-ff DESIGN=pip_array`` (A12, run as scripts)
     - 2
     - 9 min 39 s
   * - ``check-liberty DESIGN=pip_tile``
     - 3
     - 5 min 59 s
   * - ``check-liberty-cases DESIGN=pip_tile``
     - 2
     - 3 min 6 s

A flat session takes eight to ten minutes on one thread, most of it in
reading the eight tiles' SPEF and in the port budgets' mean arrival, so
each corner of the flat timing has a target of its own.

The flat checks
---------------

The procs that read and count the parasitics, open the held clock gates
and search the tiles' boundary paths moved out of the flat checks into
``scripts/timing_procs.tcl``, which the hand-off scripts share. Run
again as scripts after the move, the flat timing check passes the tile
alone (T6, ``func`` at SS and ``shift`` at FF, the same boundary figures
as the hand-off), and its four bad inputs on A12 fail with their
expected lines, the two of run F1 with its figures::

    flat_timing_late_capture_clock: failed as expected: flat timing: FAIL, hold on a boundary path in func at ff: -77.1 ps, ...
    flat_timing_foreign_spef: failed as expected: flat timing: FAIL, parasitics: 28406 drivers in pip_array lack them, ...
    flat_timing_shift_late_gated_clock: failed as expected: flat timing: FAIL, hold in shift at ff: -161.4 ps, ...
    flat_timing_gate_held_open: failed as expected: flat timing: FAIL, clock edges in shift at ss: 530 registers lack ...

Left open
---------

- The top has not been run on the mended views. A12's figures above are
  a scratch sign-off timing run, not a recorded one.
- The model holds the late clock to output alone; the early one is up to
  17.0 ps shorter at SS and 8.9 ps at FF, which the top's hold on the
  views does not see (the flat check does).
- The top's make rules were checked with ``make -n`` only.
- The Liberty check compares 106 arcs, not every arc of the model, and
  only at ideal input and clock edges, which is how the model is
  written. Whether sign-off applies its derates to the model's arcs
  was not looked into.
- The hand-off reports SS and FF, not TT.
- The top's ``shift`` hold misses at FF beyond sign-off's count, and the
  split of the differences between the flat and the Liberty view, have
  not been traced.
