================
Chip integration
================

The packet instruction stage array (``pip_array``) is handed to the chip as
a hard macro, placed six times. Each array holds eight instances of the
stage tile (``pip_tile``), which is delivered with it as a macro of its
own. The array takes one packet context per ``core_clk`` cycle from the
parser and hands it to the traffic manager 45 cycles later, requests
lookups from the engine on behalf of each tile, and has its tables written
over an AHB-Lite slave on ``fab_clk``.

Status
======

This guide describes the layouts that are handed off: the top of run R6
on the tile of runs R4 and R5, whose tile stages gave the same layout.
Both levels end with SIGNOFF PASS from the sign-off command: the tile in
R5, one ``make signoff`` from a clean checkout (28 items passed, setup
+9.9 ps at SS, hold +3.2 ps at FF, as in R4), and the top in R6 (29
items passed, setup +7.3 ps at SS, hold +2.9 ps at SS, the worst corner,
static drop 1.49% against 1.6%). R6 built the top from its clock tree
stage on R5's tile and placement: the current flow has not run ``make
signoff`` from a clean checkout through both levels' sign-off in one
session. The design is not signed off as a whole: two of the project's
own checks miss on R6's layout (see Open items). The hand-off files
below were built in R6 and passed their manifest check. Each figure in
this document names its run; a figure of an earlier layout is given only
as a comparison, and named as such.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Macro
     - Width x height (um)
     - Pins
     - Layers
   * - ``pip_array``
     - 651.564 x 140.400
     - M4 on the west and east edges, M5 on the north and south edges
     - Signals on M1 to M7. M8 and M9 carry the supply mesh over the whole
       die, and the M9 straps are the supply pins.
   * - ``pip_tile``
     - 75.168 x 120.420
     - M4 on the west and east edges, M5 on the north and south edges
     - Signals on M1 to M6. The M6 straps are the supply pins.

The tiles stand in one row, unflipped, at a pitch of 79.488 um, with a
zone of 9.99 um at each end, a channel of 4.32 um between tiles, and a
band of 9.99 um over and under the row. The array's pins lie on its edges
as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``ctx_in_``, each bit level with tile 0's pin. ``scan_in[15:0]``,
       and ``scan_in[16]`` at the height of the north band.
   * - East
     - ``ctx_out_``, each within a row height of its egress register.
       ``scan_out[15:0]``, and ``scan_out[16]`` at the height of the north
       band.
   * - North
     - ``instr_`` of tile ``i`` over tile ``i``. ``core_clk`` at the centre
       of the edge, over the channel between tiles 3 and 4, with
       ``core_rst_n``, ``scan_en`` and ``test_mode`` beside it.
       ``fab_clk``, ``fab_rst_n`` and the ``ahb_`` ports over the west
       zone.
   * - South
     - ``eng_req_`` and ``eng_rsp_`` of tile ``i`` under tile ``i``.

The ports, their widths and functions are listed in the interface
specification (Interface, Array ports). The tile's pin edges are in the
specification (Packet instruction stage array, Floorplan, Tile), and the
array's regions in the same section under Top. Pin positions are those
of the layout in the hand-off.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
   * - ``core_clk``
     - ``core_clk``, north edge centre
     - 889 ps
     - 27 ps, 8 ps
   * - ``fab_clk``
     - ``fab_clk``, north edge over the west zone
     - 2,000 ps, asynchronous to ``core_clk``
     - 27 ps, 8 ps

Insertion is counted from the clock port to a register's clock pin, on
extracted wires in the func mode.

.. list-table::
   :header-rows: 1

   * - Figure of ``core_clk``
     - Limit
     - SS
     - TT
     - FF
     - Run
   * - Array, insertion to the latest register
     - 595 ps
     - 512.1 ps (own check); R1, for comparison, 549.6 ps
     - not measured
     - not measured
     - R6
   * - Array, mean arrival at the registers
     -
     - not recorded
     - not recorded
     - not recorded
     - R6
   * - Array, skew between any two registers
     - 100 ps
     - 70.7 ps (own check); R1, for comparison, 82.4 ps
     - not measured
     - not measured
     - R6
   * - Array, port registers from the mean arrival
     - 44.5 ps
     - 43.7 ps (sign-off)
     -
     -
     - R6
   * - Array, tile clock pins
     - 310 ps
     - 267.6 to 278.7 ps at the clock tree stage; after routing and the
       ECO not recorded
     - not measured
     - not measured
     - R6
   * - Tile, insertion to the latest register
     - 350 ps
     - not recorded; T6, for comparison, 250.2 ps
     - not measured
     - not measured
     - R4, R5
   * - Tile, mean arrival at the registers
     -
     - 226.5 ps (final stage)
     - not recorded
     - not recorded
     - R4, R5
   * - Tile, skew (sign-off)
     -
     - 38.9 ps at the worst corner; port skew 21.2 ps
     -
     -
     - R4, R5

The tile clock pins' arrival was read at the clock tree stage, on
estimated wires, before the ECO turned 278 delay cells of the top's tree
slower; on the final layout it was not recorded. The insertion and mean
arrival of ``fab_clk`` have not been measured.

Every ``core_clk`` port budget of the array counts from the mean clock
arrival at the array's registers, not from the clock port. The parser, the
program store, the engine and the traffic manager must therefore clock the
registers that drive and capture the array's ports at that mean arrival.
R6's final stage printed it at SS and FF, but its record did not keep the
figures, nor does any other record of R6, so this guide gives no mean
arrival for the layout that is handed off. Timing the hand-off's netlist,
parasitics and SDC at a corner gives the clock arrival at the port delays'
reference pin, the register nearest the mean arrival (see Hand-off files).
For comparison only, release 1.0's layout (R1) had it 502.5 ps after the
edge at the array's ``core_clk`` port at SS, 384.7 ps at TT and 321.1 ps
at FF; R6's tree is another (insertion 512.1 ps against 549.6 ps), so
these are not the figures to clock to. Any difference between their clock
and the array's mean arrival comes out of the budgets below. Inside the
array the top's registers are balanced to the tiles' boundary registers,
so the figure applies to every core port alike, within the port register
spread above. The ``ahb_`` ports count from the mean arrival of
``fab_clk`` in the same way.

Resets
======

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Assertion
     - Release
     - Arrival bound
   * - ``core_rst_n``
     - ``core_clk``
     - asynchronous, active low
     - after two ``core_clk`` edges, by the array's own synchronizer
     - 889 ps from the port, without the clock trees
   * - ``fab_rst_n``
     - ``fab_clk``
     - asynchronous, active low
     - after two ``fab_clk`` edges, by the array's own synchronizer
     - 2,000 ps from the port, without the clock trees

The two resets are independent, and either may be asserted and released
first. Both clocks must run while a reset is low, since the registers
behind each synchronizer are reset synchronously. The sequence at power-up
is:

#. Assert ``core_rst_n`` and ``fab_rst_n`` with both clocks running. The
   context, instruction, engine and configuration valid bits clear at the
   first ``core_clk`` edge, and the branch tables, constants and staging
   registers are cleared. ``ahb_hreadyout`` goes low at once.
#. Release ``fab_rst_n``. ``ahb_hreadyout`` rises after the second
   ``fab_clk`` edge at which ``fab_rst_n`` is sampled high.
#. Release ``core_rst_n``. If the synchronizer first samples it high at
   edge ``a``, the first instruction for tile 0 is accepted at edge ``a+2``
   and the first packet at ``a+3``. A packet presented at ``a+2`` is
   dropped.
#. Wait until status bit 0 (``core_reset``) reads 0 in a read taken at the
   sixth ``fab_clk`` edge after ``core_rst_n`` rises or later. Tile accesses
   taken from the third ``fab_clk`` edge after ``core_rst_n`` falls to the
   fourth after it rises end with ERROR, one edge later where a synchronizer
   misses its first edge. An earlier read of 0 is not proof that the reset
   is over: after a pulse that ends before the next ``fab_clk`` edge, reads
   at the first two edges after it return 0.
#. Write the branch tables and constants of every tile. Until then entry
   0 matches every packet and commits nothing, so packets pass with only
   their engine responses merged.

A core reset on its own drops the packets in flight and clears the
tables, which must then be written again. Status bit 0 is not held, so the
chip's reset control must tell software of a core reset. A fabric reset on its own
leaves the core domain, its packets and its tables alone. The details are
in the specification (Packet instruction stage array, Clock domains and
resets).

Power and bumps
===============

The array runs from one supply of 0.7 V, on the rails VDD and VSS. Its
sign-off power at the workload is 243.29 mW (R6), and the tile's own
sign-off reads 27.35 mW (R4, R5).

The grid is fed from flip-chip bumps. The array assumes the following map
over its die, and the package must place each of the six arrays so that
its bumps fall as below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch, pad
     - 50 um, 16 um
   * - Columns, rows over the die
     - 13, 3
   * - Rails
     - VDD and VSS alternate along every row and column, VDD at the
       south-west bump, 20 VDD and 19 VSS bumps
   * - South-west bump's centre from the die's west and south edges
     - 8.0 to 43.564 um in x, 8.0 to 32.40 um in y (25.782 and 20.20 um
       centres the map)

The static IR drop limit is 1.6% of the supply in the array and 0.8% in
the tile, at the workload's power.

.. list-table::
   :header-rows: 1

   * - Case
     - Worst drop
     - Run
   * - Array, sign-off, on its routed grid and the map above, centred
     - 1.17% on VDD, 1.49% on VSS
     - R6
   * - Both levels at 1.25 times the workload, every tile at its own
       bump phase (``make ir-maps``), against 3%
     - 1.68% (tile 7, VDD and VSS); the top's part 1.15% at most over a
       tile and 1.83% in its own cells (north band, VSS) against 2.0%,
       the tile's own 0.79% at most
     - R6
   * - Tile in the eight bump phases of the array (own check), the
       tile's own part against 1.0%
     - 0.792%; 2.973% from the bumps against 3.0%
     - R4, R5
   * - Tile, sign-off
     - 0.435%
     - R4

Sign-off and the maps feed the grid from the map centred on the die.
Its other positions in the range above have not been analysed on this
die. For comparison only: on release 1.0's die and the placement of
run A12, a development estimate (run G1) read 1.24% on VSS with the map
centred and 1.40% at its worst position.

Port budgets
============

Each budget is counted from the mean clock arrival at the array's
registers (see Clocks). An input budget is the time after that edge by
which the chip must have the input settled at the pin. An output budget is
the time left to the chip from the pin to its capturing register, setup
included. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``ctx_in_``, ``scan_in[15:0]``
     - ``core_clk``
     - input 400 ps
     - input 4 ns
   * - ``ctx_out_``, ``scan_out[15:0]``
     - ``core_clk``
     - output 445 ps
     - output 4 ns
   * - ``instr_``
     - ``core_clk``
     - input 355 ps
     - input 4 ns
   * - ``eng_req_``
     - ``core_clk``
     - output 480 ps
     - output 4 ns
   * - ``eng_rsp_``
     - ``core_clk``
     - input 480 ps
     - input 4 ns
   * - ``ahb_`` inputs, ``scan_in[16]``
     - ``fab_clk``
     - input 800 ps
     - input 4 ns
   * - ``ahb_`` outputs, ``scan_out[16]``
     - ``fab_clk``
     - output 800 ps
     - output 4 ns

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the constraints, and
every output drives 5 fF. ``scan_en`` and ``test_mode`` are constants in
each mode. The derivation of the budgets is in the specification (Packet
instruction stage array, Port budgets).

Scan and test mode
==================

The array has 17 scan chains. Chains 0 to 15 are on ``core_clk`` and run
from ``scan_in[c]`` on the west edge through the west zone, tiles 0 to 7
with the band registers between them, and the east zone to ``scan_out[c]``
on the east edge. Chain 16 holds the ``fab_clk`` registers. No chain mixes
clocks. Every flip-flop is on a chain except those of the reset
synchronizers. The scan cells invert, so ``scan_out`` shows the shifted
pattern inverted once for every flop of the chain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 889 ps, ``fab_clk`` 2,000 ps
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

``scan_en`` is also the test enable of every clock gate, so every register
shifts. ``test_mode`` bypasses the reset synchronizers, so the reset ports
act directly, and they must be held inactive while the chains shift. In
mission mode the chip ties ``scan_en`` and ``test_mode`` to 0.

The own scan shift check (``make check-scan-shift DESIGN=pip_array``), a
shift simulation through both levels' final netlists, passed on R6's
layout; R6's record gives no cycle or flop count. For comparison only, the
shift simulation of run A12, an earlier layout, shifted 3,053 cycles
through the 17 chains (48,296 flops). The constraints time the two modes
above only, so capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not
timed.

Configuration port
==================

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only word transfers are
taken. Tile words are write-only and read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Contents
   * - ``0x000 + 0x100*t + 8*e``
     - write
     - Tile ``t`` (0 to 7), branch entry ``e`` (0 to 15), match word
   * - ``0x004 + 0x100*t + 8*e``
     - write
     - Tile ``t``, entry ``e``, action word
   * - ``0x080 + 0x100*t + 4*n``
     - write
     - Tile ``t``, constant ``n`` (0 to 7)
   * - ``0x800``
     - read
     - Status: bit 0 ``core_reset``, bit 1 ``write_pending``

A tile write holds ``ahb_hreadyout`` low until it has reached its tile,
for at most 20 ``fab_clk`` cycles without a reset. The error responses
and the rules for writes that meet packets are in the interface
specification (Interface, Configuration registers).

Hand-off files
==============

``make handoff DESIGN=pip_array`` builds both levels from a clean
checkout and gathers their files into ``build/pip_array/handoff/``.
``make handoff`` alone gathers the tile's into ``build/pip_tile/handoff/``.
Each folder holds a ``manifest`` that lists every file with its size in
bytes and its SHA-256 checksum, and ``make check-handoff`` (with the same
``DESIGN``) fails unless every expected file is there, is not empty and
matches its line, and nothing else is.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corners, modes
   * - ``pip_array.gds``
     - Layout of the array, the tiles' layouts included
     -
   * - ``pip_array.v``
     - Netlist of the array without fill and taps, with the tiles as
       instances of ``pip_tile``
     -
   * - ``pip_array.spef``
     - Parasitics of the array's own nets, from the final stage
     - SS, TT and FF
   * - ``pip_array_MODE_CORNER.sdc``
     - Constraints of the array, six files
     - func and shift at SS, TT and FF
   * - ``pip_tile.gds``
     - Layout of the tile
     -
   * - ``pip_tile.lef``
     - Abstract of the tile, with its pins and with obstructions that
       leave M7 and above free over it
     -
   * - ``pip_tile.v``
     - Netlist of the tile, without fill and taps
     -
   * - ``pip_tile_CORNER.lib``
     - Timing model of the tile, three files
     - SS, TT and FF

The kit's extraction rules hold a single model, so one extraction of the
array serves all three corners, as in sign-off. The tile's nets are timed
through its timing models and are not in the array's SPEF. In each SDC the
port delays name as reference pin the clock pin of the array register
nearest the mean arrival at that corner, so the file must be read with the
array's netlist and parasitics. The hand-off holds no abstract or timing
model of the whole array.

The tile's timing models carry its extracted parasitics. They hold the
late clock to output only, so hold on paths from a tile output should be
judged flat, with the tile's netlist and SPEF. The models of the tile
that is handed off have not been compared with its own timing: ``make
check-liberty`` was not run on R4's or R5's tile. For comparison only,
on the tile of run V1, an earlier layout, they matched its own timing at
each corner on the compared arcs to 0.01 ps on setup, hold and
insertion and 4.1 ps on clock to output, and the early clock to output
was up to 17.0 ps shorter than the late one at SS and 8.9 ps at FF.

The hand-off that goes out was built in run R6 by ``make handoff
DESIGN=pip_array``, from the top's final database of R6 and the tile's
of R5, and passed its manifest check.

Open items
==========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - Clock hand-offs between neighbours
     - ingress to tile 0 38.3 ps and tile 6 to tile 7 26.3 ps apart
       (the other seven within 25 ps; array insertion 512.1 ps against
       595 and skew 70.7 ps against 100), at SS on both levels'
       extracted netlists
     - 25 ps
     - R6
   * - Flat timing of both levels
     - hold -2.4 ps at SS in func and shift on one path across a tile's
       boundary, from tile 4's ``eng_req_key[24]`` into the top's
       ``eng_req_key[536]``, where sign-off with the tiles' Liberty
       passes; hold +1.4 ps at FF and setup +7.3 ps at SS
     - 0
     - R6

Every open item is listed with its full figure in ``signoff/pending``.
