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
       first fabric cycle after it, and a phase in test mode.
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

Known weaknesses
================

* The core reset flag is checked only inside windows with one fabric cycle
  of margin, and accesses near its edges accept OKAY or ERROR. The status
  bit ``write_pending`` is checked only right after an OKAY and after 16
  idle cycles.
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
