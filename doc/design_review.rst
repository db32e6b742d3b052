=============
Design review
=============

The plan was read against the requirements by reading alone, with concrete
cases worked through it. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. A test
marked "planned" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A packet at the ingress pins before edge 0 leaves tile 7 at edge 40,
       whose response is sampled by the top at edge 43. A fifth egress
       register only adds a cycle, and six-cycle tiles would give 54
       cycles against 52.
     - medium
     - Tiles are exactly five cycles. The egress is three delay registers
       and a merge register fed straight from the response retiming
       register, 45 cycles in all.
     - Array bench, ``workload``: ``array_latency_cycles`` 45; ``engine``:
       only a response sampled exactly five edges after its request passes.
   * - DR-2
     - A write to tile 5, constant 2, broadcast with one ``cfg_we``, loads
       all eight tiles.
     - high
     - The top decodes the tile index into one ``cfg_we`` per tile.
     - Array bench, ``random``: different tables and constants in every
       tile, and every entry of every tile wins at least once.
   * - DR-3
     - An entry is two AHB words, written 13 to 24 core cycles apart, so
       packets meanwhile use a new match with an old action.
     - medium
     - The match word goes to a staging register and the action word
       commits both at one edge.
     - Tile bench, ``config``; array bench, ``config``: entries 0 and 15
       rewritten under full traffic.
   * - DR-4
     - A 4-bit destination and one enable cannot place response bits 63:32
       when the destination is word 15.
     - medium
     - A 10-bit tag with a destination and an enable for each half.
     - Tile bench, ``merge``: halves to words 15 and 0, a half and a result
       on one word.
   * - DR-5
     - Top chains through the west zone, tiles and east zone miss about
       3,800 band flops.
     - medium
     - Chains pick up the band flops between each tile and the next.
     - Placement check of the top, and the shift simulation's chain
       lengths (planned).
   * - DR-6
     - A packet taken at the first edge after reset has its instruction
       captured at a reset edge, so it runs with the reset value's effect.
     - high
     - The instruction path leaves reset one edge before the context valid
       bits, and the specification names the first accepted cycle.
     - Tile bench, ``reset``; array bench, ``core_reset``: a packet in the
       first cycle after reset and one a cycle earlier.
   * - DR-7
     - A write waiting on the handshake when the core reset asserts waits
       for an acknowledge that the reset cleared, and lands after release
       with OKAY. With the flag below, a core reset pulse of 0.2 to 3.4 ns
       that falls up to 3.1 ns after a write's address edge still lets the
       write land after the reset, with ERROR: the fabric side raises the
       request at the edge at which it first sees the flag, and the core
       side, already out of reset, takes it as a new write.
     - high
     - A core reset flag in the fabric domain ends the transfer with ERROR
       and drops the request. The core side accepts a request only after
       seeing it low, and acknowledges once the write reached its tile.
       The configuration pipeline stays in reset until the core reset hold,
       released two fabric edges after the flag, has passed a core reset
       synchronizer, so every request raised before the fabric side saw
       the reset has been dropped.
     - Array bench, ``reset_sweep``: the core reset at every core cycle of
       a write, with a bound on HREADYOUT low. ``short_core_reset``: pulses
       of 0.2 to 5 ns falling 0 to 6 ns after the address edge of an action
       word that commits a slot, then packets through tile 0 once the flag
       has cleared (the write landed at 54 of 132 points without the
       hold).
   * - DR-8
     - At four slots at least 34 instruction bits are read by nothing, and
       the top would retime 272 idle flops.
     - medium
     - The encoding is given for six slots. The top retimes only the bits
       in use, and the rest are listed as unread inputs with the reason.
     - ``signoff`` structure check at both levels (planned, at layout).
   * - DR-9
     - In shift mode every clock gate's test enable is 1, so the timer
       passes no clock edge and a flow timed in shift leaves the gated
       flops unclocked.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. Only the
       sign-off modes set them.
     - Flow timing reports with no unclocked register; sign-off hold in
       ``shift`` at the fast corner (planned).
   * - DR-10
     - Rails over the west word bands, fed only from straps over the
       central column, drop about 1.04% against the tile's 0.8%.
     - high
     - M5 straps over the whole tile at 5.4 um pitch or less, with M3 added
       over the crossbar and merge.
     - ``signoff`` ir on the tile, and the flat analysis in all eight bump
       phases (planned).
   * - DR-11
     - Five egress registers, about 2,630 flops, fill a 10 um east zone to
       88%.
     - medium
     - With DR-1 the delay is about 1,600 flops, and the part that does not
       fit sits in the bands over tile 7.
     - Floorplan report of every region at 60% or less after global
       placement.
   * - DR-12
     - Sized at 54% of synthesized area, the tile reaches about 59% at
       route inside an outline that never grows.
     - medium
     - 54% is measured on the routed tile, so the core is 1.07 times the
       scanned area over 0.54.
     - Placement check and the final utilization figure.
   * - DR-13
     - At the fast corner a tile-to-tile hand-off has about 75 ps of data
       delay, so more than about 45 ps of adjacent skew fails hold on 521
       bits at seven hand-offs.
     - medium
     - Adjacent boundary registers within 25 ps at the slow corner, and a
       minimum input delay of 0 on ``ctx_in_`` and ``scan_in`` so the tile
       pads its own hold.
     - Flat timing at the fast corner in both modes (planned).
   * - DR-14
     - Software loads all 16 entries, then rewrites only entry 3's action.
       One staging register, committed by any action write, gives entry 3
       entry 15's match, and packets for entry 15 hit entry 3 first.
     - high
     - The staging register holds the entry number and a valid bit. An
       action write commits the staged match only for the same entry, and
       otherwise writes the action alone.
     - Tile bench, ``config``: a lone action write, and the order match 3,
       match 4, action 3.
   * - DR-15
     - Top registers balanced to the tile clock pins are clocked a whole
       tile insertion (about 300 ps) before the tiles' boundary flops.
       Both levels pass their own skew checks, and only flat timing shows
       it.
     - high
     - The top's core flops are balanced to the tile pin arrival plus the
       tile's insertion, and the 25 ps limit applies there.
     - Flat timing and the insertion and skew script across both levels
       (planned, with the clock tree).
   * - DR-16
     - The core reset flag, set asynchronously, changes inside the setup
       window of running fabric flops. The request can drop while the
       state still waits for an acknowledge, and the bus hangs.
     - high
     - The flag passes two ``fab_clk`` flops before any fabric logic uses
       it.
     - Array bench, ``reset_sweep``; ``signoff`` crossings (planned, at
       layout).
   * - DR-17
     - A fabric reset between the core's request sample and its capture
       clears the holding registers, so the core writes a torn word. A new
       request after a short reset can be acknowledged by the old write.
     - high
     - The holding registers have no reset. After a fabric reset no
       request is raised until the synchronized acknowledge and core busy
       are both 0.
     - Array bench, ``fab_write_reset``: a fabric reset during a write
       lands it whole or not at all.
   * - DR-18
     - A master that presents an address in the first cycle after the
       fabric reset, while the slave's flops are still in reset, has it
       taken as accepted and loses the write.
     - medium
     - HREADYOUT is low from the assertion of the fabric reset until the
       first edge at which the slave can capture an address.
     - Array bench, ``fab_reset``: an access in the first cycle after the
       reset.
   * - DR-19
     - After a core reset alone, software cannot know whether the tables
       survived, and a packet that matches no entry has no defined commit.
     - medium
     - A core reset clears tables, constants and staging. A packet that
       matches no entry commits no ALU or shift-mask result.
     - Tile bench, ``branch`` and ``reset``; array bench, ``core_reset``.

Egress clock gate copies and the flavour ECO
============================================

The copies of the egress clock gates in the bands, the buffered clock gate
enables from input ports, and the ECO that turns cells into other flavours
were read against the requirements and the specification alone, with
worked cases. The rows give each fault found, its fix, and the test or run
that shows it. A fix marked "open" is not made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-20
     - The clock ECO only slows branches, to the latest one. Where the
       egress is late, every tile pin is pulled later, and the trunk's
       share and the 595 ps insertion limit can be exceeded unseen.
     - high
     - The trunk's share is derived again from the routed tile (310 ps).
       The ECO logs the branches before and after. A target below the
       latest branch, with late branches turned faster, is open.
     - ``make check-clock-skew`` on the routed top: insertion within
       595 ps, tile pins within 310 ps.
   * - DR-21
     - Registers with no delay chain above them formed one group whose
       mixed mean set the target, and a branch with a short chain cannot
       gain what it lacks, while the ECO ends without a message.
     - high
     - A branch without a chain is named by its clock gate or its
       register. The six earliest branches are logged after the rounds.
       Failing the stage on a branch left short is open.
     - ECO log of the top's run: branch list before and after.
   * - DR-22
     - The hand-off limit is on the worst register pair, not on branch
       means.
     - high
     - The ECO balances means; the limit is checked on register pairs.
     - ``make check-clock-skew``: hand-offs per pair of registers.
   * - DR-23
     - A delay step measured at SS is smaller at FF, so a wire skew that
       is cancelled at SS is only partly cancelled at FF.
     - medium
     - Open: the ECO balances at SS only.
     - Sign-off hold at FF in both modes; flat timing at FF.
   * - DR-24
     - The data-path part of the ECO can turn clock buffers after the
       clock part has balanced them.
     - medium
     - Cells that drive a clock net are left alone.
     - ECO code; clock skew check after the ECO.
   * - DR-25
     - A cell on both a setup-critical and a hold-critical path can be
       turned back and forth, and a round turned every cell of a path.
     - medium
     - Each round turns one cell of each failing path by one flavour, and
       a cell turned one way is never turned back.
     - ECO log: the last round turns none, or the rounds run out and
       sign-off lists what is left.
   * - DR-26
     - The ECO can raise the SLVT share without bound.
     - medium
     - Turns are one flavour at a time.
     - ``make check-slvt`` on the routed top.
   * - DR-27
     - The clock ECO moves the mean arrival that the port budgets count
       from, which can bring back the enable setup misses.
     - medium
     - The ECO's second session reads the budgets from the new mean, as
       sign-off does.
     - Sign-off slack at SS on the clock gate enables from ports.
   * - DR-28
     - The copy script, run twice or after the clock tree, makes copies of
       copies or sorts clock buffers.
     - medium
     - It runs once, at the grid stage, on the floorplan's database, before
       any tree.
     - Grid stage log: 8 copies of 4 gates.
   * - DR-29
     - A chain ECO can pick a cell shared by two branches, and a missing
       slower twin stalls a branch.
     - low
     - Chains are private to their branch point; a cell without a slower
       twin is skipped.
     - ECO log of the top's run.
   * - DR-30
     - The enable walk passed inverters, which would invert an enable tied
       straight to its port.
     - low
     - The walk follows buffers only.
     - ``signoff`` equiv on the routed top.
   * - DR-31
     - The enable buffer and its net had the same name, which loses the
       net's parasitics in the timer.
     - low
     - The net is named with ``_net`` after the buffer.
     - ``signoff`` parasitics on the routed top.
   * - DR-32
     - The equivalence check may not accept twelve clock gates in the
       netlist for four in the RTL.
     - open
     - A copy has its original's clock, enable and test enable.
     - ``signoff`` equiv on the routed top.
