============
Verification
============

Both testbenches are self-checking against the reference model in
``model/pip_model_pkg.sv`` and compare every output in every cycle. A data
output is compared once the model knows its value, that is after the first
valid packet or request has reached its register, and from then on its
hold behaviour is checked too. Valid bits and the other control outputs
are compared in every cycle after reset.

Tile runs
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - Back-to-back packets on random headers with every ALU slot, both
       shift-mask units, the engine port and the merge active. Prints
       ``packets_per_cycle`` and ``tile_latency_cycles``.
   * - ``random`` (seeds 1 and 2)
     - Random gaps, instruction valid bits, tags and responses, and
       configuration writes to all 64 word addresses under traffic.
   * - ``branch``
     - Several entries matching, none matching, care masks of every width,
       all eight ALU operations.
   * - ``merge``
     - Every collision of the interface specification, and response halves
       to words 15 and 0.
   * - ``config``
     - Entries 0 and 15 rewritten under full traffic at the exact edge; a
       lone action word; match 3, match 4, action 3; unmapped words.
   * - ``constants``
     - Every crossbar source of every slot, shift-mask source and mask, and
       key word; constant rewrites at the exact edge.
   * - ``reset``
     - Sixteen resets in traffic, packets at the first two edges after
       each, a non-zero constant written last before each reset and read
       back as zero after it.

Array runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - Sustained traffic. Prints ``packets_per_cycle`` and
       ``array_latency_cycles``.
   * - ``random``
     - All entries and constants of every tile written over AHB, then every
       action word complemented; every entry of every tile wins at least
       once.
   * - ``config``
     - Entries 0 and 15 of tiles 0 and 7 rewritten under full traffic; each
       packet uses a whole old or a whole new entry.
   * - ``core_reset``
     - Core resets in traffic, status reads during reset, an access in the
       first fabric cycle after it, and a phase in test mode. In each mode
       one core reset has no tile write near it, and status reads run back
       to back from before its fall until 24 fabric cycles after status bit
       0 reads 0, each expecting ``write_pending`` at 0.
   * - ``fab_reset``
     - HREADYOUT low at once and high after the second edge, the first
       access taken at the first edge out of reset, packets unaffected.
   * - ``reset_sweep``
     - The core reset at each of 26 core cycles of a write, the outcome
       that the interface specification allows, HREADYOUT low for at most
       20 fabric cycles, and a write in the first fabric cycle after.
   * - ``ahb``
     - Bad sizes, unaligned and unmapped addresses, a status write, IDLE,
       BUSY and SEQ transfers, another slave's wait states, back-to-back
       writes and status reads.
   * - ``engine``
     - Valid noise on the other response slots, so that only a response
       sampled exactly five edges after its request passes.
   * - ``fab_write_reset``
     - A fabric reset during a write lands it whole or not at all.
   * - ``short_core_reset``
     - Core reset pulses of 0.2 to 5 ns (11 widths) falling 0 to 6 ns (12
       offsets) after the address edge of tile 0's action word 0, which
       commits ALU slot 0. Each write ends with ERROR two or three fabric
       edges after the first edge at or after the fall, and once status bit
       0 reads 0, packets pass tile 0 unchanged, so the write was not made.
       Then, in test mode, 1.2 ns pulses after the core side has started a
       write to tile 6 or 7 and before the last pipeline register: ERROR two
       fabric edges after the edge inside the pulse, and the write dropped.

Known weaknesses
================

* The core reset flag is checked only inside windows with one fabric cycle
  of margin, and accesses near its edges accept OKAY or ERROR. The status
  bit ``write_pending`` is checked at 1 only right after an OKAY, and at 0
  only once 16 fabric cycles have passed since the last write ended and
  since a fabric reset, whether or not a core reset is near. The return
  of the handshake after a write is therefore not checked, and one that
  ends up to 16 cycles late would not be seen. Only ``core_reset`` reads
  the bit through core resets with no write near them.
* In the array, a write may be in use from its address phase until six
  core edges after its OKAY. A write abandoned by a reset is settled by
  writing the same value again, so its late landing would not be seen.
* The window that the core busy flag protects after a fabric reset is too
  narrow for the benches to reach: with the flag's check removed from the
  RTL, a directed simulation still passed.
* Test mode is used only with the core reset and no packets near its
  release. Configuration writes at the tile's reset release edge are not
  tested.
* The array's ``random`` run meets its "every entry wins" requirement for
  seed 1 only, so the array has a single random run.
* ``short_core_reset`` writes only tile 0's entry 0 and meets each pulse
  at one core clock phase. Falls before the address edge are not swept,
  and status bit 0 is not checked in the 12 ns after a short pulse rises.
  The model releases a pulse that ends between two core edges one edge
  later than the design, so packets are drained around each pulse. Its
  test mode phase holds only at the rated periods, and leaves out pulses
  that lie between two fabric edges, which the fabric side misses in test
  mode (the specification's core reset).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - What it leaves out
   * - Floorplan and scan targets (``make check``)
     - At global placement the top's keep-out item fails until detailed
       placement, so the top is checked on its placed database.
   * - Scan shift (``make check-scan-shift``)
     - Only the shift, with zero delays: no capture cycle and no timing. A
       scan path through anything but buffers and inverters is reported as
       a break. The top's run takes about 12 minutes.
   * - Four-state (``make check-xprop``)
     - One run: reset, then random controls with every data input unknown,
       and four bus transfers. Test mode, a reset in mid-run, unknown
       control inputs and the data outputs are not covered.
   * - SLVT share (``make check-slvt``)
     - Taps, fill, decap and tile instances are left out, so the top counts
       only its own cells.
   * - Flat timing (``make check-flat-timing``)
     - TT is not timed, and coupling capacitance is read as grounded, so
       there is no crosstalk analysis. Registers behind a clock gate held
       closed are not timed.
   * - Insertion and skew (``make check-clock-skew``)
     - Only SS in ``func``. The ``fab_clk`` registers and the clock gates
       are not counted.
   * - IR drop in eight bump phases (``make check-ir-phases``)
     - One tile is loaded, with the top's mesh cut off at its edges, so
       neighbouring tiles and the top's own cells draw nothing. Cell power
       comes from the tile bench's workload activity on the ports and
       registers, carried through the logic by the timer without glitches.
       The tile's part starts at the M7 nodes, so it holds the M6 to M7
       vias, which the specification's top grid counts as the top's.

Flat timing
===========

The ``signoff`` timing check times each level by itself, the top with the
tile's Liberty model in place of the tiles. Two own checks time both levels
flat in OpenSTA. The top's final netlist is linked with the tile's final
netlist, the top's SPEF is read for the top, and the tile's SPEF is read
once for each of the eight tile instances (``read_spef -path``). Each
session loads the Liberty of one corner, reads the sign-off SDC of one mode
and propagates the clocks. The port budgets count from the register
nearest the mean clock arrival at the top's own registers, as in
sign-off, which sees the tiles only through their Liberty; each session
prints that register and its early and late arrival.

.. list-table::
   :header-rows: 1

   * - Check
     - Sessions
     - Fails on
   * - Flat timing (``make check-flat-timing``)
     - SS and FF, each in ``func`` and ``shift``
     - Negative setup or hold slack, over the whole design or on a
       boundary path
   * - Insertion and skew (``make check-clock-skew``)
     - SS in ``func``
     - A clock budget of the specification (Clocking) exceeded

A boundary path passes a tile port: from one tile to the next, from the
ingress register into tile 0, from tile 7 into the egress, and between the
north and south bands and the tiles. The worst setup and hold slack of
these paths is printed for the inputs and for the outputs of each tile.
Design review case DR-13 asks for no negative hold on them at FF in both
modes.

In ``shift`` the SDC holds ``scan_en`` at 1, and with it the SE input of
every clock gate. OpenSTA then disables the ICG's unconditional arc from
CLK to GCLK and keeps only a conditional falling arc, or no arc where ENA
is held at 0 as well (tile 0's response gate). No rising edge reaches
the registers behind the gate, and their paths go untimed without a
message. An ENA held at 1 has the same effect in any mode. Both checks
therefore take the constants off the enables of every clock gate that
has one held at 1 (``set_logic_dc``) while the SDC is read, before its
port budgets take their reference register, and the gate passes both
edges, as an open gate does in silicon. Flat timing then
requires both edges of a clock at every register clock pin. A register
behind a gate whose enables are all held at 0 never takes a clock: such
registers are counted and left out, and any other register that lacks an
edge fails the check.

The insertion and skew check takes the arrival of the rising edge of
``core_clk`` at each register clock pin as the mean of its early and late
arrival, so the derates are left out. A tile's pin arrival is read at the
output of the top's cell that drives the pin, so the wire into the tile
counts in the tile's insertion, as it does when the tile is timed alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
   * - Insertion
     - The latest register arrival, from the ``core_clk`` port
   * - Trunk
     - Each tile's pin arrival
   * - Tile insertion
     - The latest register arrival in a tile, less its pin arrival
   * - Skew
     - The latest less the earliest register arrival in the array
   * - Hand-off
     - The largest difference in arrival between the launching and the
       capturing register of a context path, from the ingress to tile 0,
       from each tile to the next and from tile 7 to the egress

Registers behind a clock gate whose enable is a constant 0 (tile 0's
response registers) receive no clock edge. They are listed and left out of
the figures.

A check that cannot measure fails too. A missing file, a netlist that does
not link, a tile count other than ``FLAT_TILE_COUNT``, a Liberty file of
the other corner, a driver with a load and no parasitics or only part of
them, or a warning while the SDC is read each end the session with a line
that starts ``flat timing: FAIL`` or ``clock skew: FAIL``, and flat timing
fails on a register without both edges of its clock. A clean run ends
with ``flat timing: pass`` or ``clock skew: pass``. The netlists and SPEF
files are ``build/LEVEL/final/final.v`` and ``final.spef`` unless
``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_TILE_NETLIST`` or
``FLAT_TILE_SPEF`` name others, and ``FLAT_SESSIONS`` (for example
``ff-func``) runs a part of the flat timing.

With ``FLAT_TOP=pip_tile`` both checks time the tile alone as its own top,
from its own SDC of each mode, and its ports are the boundary. Its hand-off
figure then pairs the register behind each ``ctx_out_`` port with the
registers behind the ``ctx_in_`` port of the same name, as between two
tiles whose pin arrivals are equal.

.. list-table::
   :header-rows: 1

   * - Bad input in ``tests/cases``
     - Edit
     - Expected line
   * - ``flat_timing_late_capture_clock``
     - The register that captures ``ctx_in_data[0]`` in the last tile is
       clocked 150 ps late (FF, ``func``).
     - ``flat timing: FAIL, hold on a boundary path``
   * - ``flat_timing_foreign_spef``
     - The top's SPEF names only a net of another design.
     - ``flat timing: FAIL, parasitics:``
   * - ``flat_timing_shift_late_gated_clock``
     - The first egress delay register, behind its stage's clock gate, is
       clocked 150 ps late (FF, ``shift``).
     - ``flat timing: FAIL, hold in shift at ff``
   * - ``flat_timing_gate_held_open``
     - The enable of the first egress delay stage's clock gate is held at
       1 after the check has taken the constants off (SS, ``shift``).
     - ``flat timing: FAIL, clock edges in shift at ss``
   * - ``clock_skew_late_launch_clock``
     - The register that launches ``ctx_out_data[0]`` from the first tile
       is clocked 40 ps late.
     - ``clock skew: FAIL, hand-off``

IR drop in the bump phases
==========================

The tile pitch is not a multiple of the 50 um bump pitch, so each tile
sees the bumps at its own offset. ``make check-ir-phases`` loads the
routed tile once for each of the eight phases, lays the top's M7, M8 and
M9 straps over it as the top's grid script places them over that tile,
with M8 and M9 at the 0.4 ohm a square that sign-off takes, and feeds VDD
and VSS at the bumps of the top's map that lie over it: each pad feeds
the M9 straps of its rail that it covers at five points along the pad.
Only those bumps take part, not the ones beside the tile. Each cell
draws 1.25 times its power in the tile bench's workload.

Zero-power probe cells sit where each M7 strap crosses an M6 strap of its
rail, and the worst of them gives the top's part. The tile's part of a
cell's drop is its drop with every one of those nodes held at the supply,
from one more analysis of the tile under the same M7 straps
(``scripts/ir_maps_tile.tcl``, as the IR maps of both levels take it),
and must stay within 1.0% of the supply; the rest of the cell's drop in a
phase is the top's. The drop from the nearest probe down to the cell
would not do: a cell draws through several nodes, and where few bumps
feed the mesh over the tile the nodes around it differ, so the top's
drop between them would count as the tile's. The check fails on a phase
over that share, on a missing database or strap layer, and on an
analysis that ends without a result. A drop map of each phase is written
as a picture.

.. list-table::
   :header-rows: 1

   * - Bad input in ``tests/cases``
     - Edit
     - Expected line
   * - ``ir_phases_power_x20``
     - Every cell draws 20 times its power.
     - ``ir: FAIL, phase 0 VDD tile drop``
   * - ``ir_phases_no_m7``
     - The top's M7 straps are removed.
     - ``ir: FAIL, phase 0 has no VDD straps on M7 over the tile``

