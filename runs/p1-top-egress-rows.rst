==========================================
P1: egress registers a row off their ports
==========================================

The floorplan check failed on five context output pins in runs A26 and R1
(``ctx_out_data[25]``, ``[2]``, ``[449]``, ``[462]`` and ``[493]``): each
port stood more than a row from the row of the merge register that drives
it. The ports were where the egress plan put them, and the check named the
right registers. Placement had moved the registers.

Cause
=====

The egress registers were placed FIRM in their slots before global
placement, but the slots took no account of the M3 strap pairs that the
grid then lays in the bands. 104 band registers stood under a pair, which
the placement check rejects (DPL-0010, blocked layers), so the scan
stitch after global placement set every egress register free for
legalization to clear them. The first ``detailed_placement`` of the place
stage did more than that: it gave band slots to tile 7's retiming
registers and moved 157 egress registers, 62 of them to another row.

.. list-table::
   :header-rows: 1

   * - ``ctx_out_data[25]``'s merge register, R1
     - Status
     - y (um)
   * - after the egress placement (grid stage)
     - FIRM
     - 4.320
   * - global placement
     - PLACED (freed)
     - 4.320
   * - placement
     - PLACED
     - 4.050

Its port stood at 4.476 um, its slot's row at 4.320 to 4.590 um. A rerun of
the place stage on R1's global placement, with the positions written after
each ``detailed_placement``, found every move in the first one and equalled
R1's placed database.

Fix
===

The slots skip the band M3 strap pairs on whole sites, with a site to
spare on each side, and the registers stay FIRM for the rest of the flow.
The fix stage frees one only while it moves it off a short (commit
``f8db247``). Rerun by hand on R1's floorplan and grid inputs, 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - P1
   * - egress registers under a band M3 pair, off the site grid
     - 104 (freed)
     - 0, 0
   * - egress registers moved by placement
     - 157 (62 to another row)
     - 0
   * - floorplan check on the placed top
     - FAIL pins (5 ports)
     - all items passed
   * - east zone after placement
     - 59.9%
     - 59.8%
   * - place stage: setup at SS
     - +83.6 ps
     - +68.7 ps
   * - clock tree stage: setup at SS after repair
     - +11.6 ps
     - +11.5 ps
   * - clock tree stage: hold at FF before repair, worst and total
     - -73.5 ps, -86.8 ns
     - -70.7 ps, -98.7 ns

The check's four bad inputs for the top still fail. Keeping the registers
FIRM without skipping the pairs stopped placement (DPL-0010, then
DPL-0033); skipping them without snapping to sites failed the site check
(DPL-0006). 242 band registers moved east within their rows, by 0.16 to
1.46 um.

Not run in P1: global route and the stages after it. Run R2 is the first
full run with the fix.
