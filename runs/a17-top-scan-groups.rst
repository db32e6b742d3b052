==========================================
A17, A18: scan chains by clock gate, trials
==========================================

The top from its global placement to global route on the tile of run T6,
seven threads, scratch builds on A15's floorplan, with the egress gate
copies and the new grid as in run A14. With the tile's views mended, the
largest hold class of A12's sign-off was the scan chain through the
egress (run V1): consecutive flops of a chain sat behind different clock
gates, so each scan path, a bare wire, ran from one clock tree to
another.

A17: every share grouped by clock gate
--------------------------------------

Each share of a chain (commit ``04dc5a4``) takes its flops gate by gate,
ungated flops first, each group in the serpentine of before. The hold
repair at global route leaves out only the egress registers' data
inputs, and pads the scan paths that still cross between trees.

Hold misses before repair at FF, on the global route's wires, by the
classes of ``scripts/hold_classes.tcl`` (a path from a top register also
starts at the clock port there, so its classes "scan from a tile" and
"tile boundary" hold the top's own scan and egress paths as well):

.. list-table::
   :header-rows: 1

   * - Class at FF
     - A14 (copies, chains as before)
     - A16 (no copies)
     - A17 (copies, grouped)
     - A18 (copies, zones grouped)
   * - Input ports
     - 2,538, worst -94.3 ps
     - 2,536, worst -69.7 ps
     - 2,440, worst -70.3 ps
     - 2,464, worst -67.3 ps
   * - Scan paths, of which into the egress
     - 197, 62, worst -70.9 ps
     - 645, 498, worst -58.8 ps
     - 93, 10, worst -48.0 ps
     - 178, 52, worst -45.0 ps
   * - Data paths from a tile or a top register, of which into the egress
     - 73, 68, worst -11.8 ps
     - 207, 129, worst -22.5 ps
     - 27, 11, worst -12.4 ps
     - 19, 2, worst -11.6 ps
   * - Total negative slack
     - -128.7 ns
     - -120.2 ns
     - -74.7 ns
     - -79.8 ns

A14's tile models are T5's abstract, A16's and A17's T6's; all three read
the tile's mended views in this script. The band copies of the egress
gates take most of the scan class into the egress (498 to 62): without
them the band registers hang from the zone's trees, which A12's sign-off
shows too (run V1). Grouping takes the rest (62 to 10) and most of the
other scan paths (197 to 93).

The first global route, though, read 130 of overflow against A14's 80
(M2 83, M4 40): 86 at the north corner beside the east zone and 47 at
the south one. A share in a band spans the whole band over tile 7 and the
zone's end, and each gate's group now runs across it, so the chain
crosses each corner once for each gate in the share rather than once.

A18: groups in the zones only
-----------------------------

A share no wider than ``PLACE_SCAN_GROUP_SPAN`` (20 um), which is a share
inside a zone, is grouped, and every other share keeps one serpentine
(commit ``ca633a7``). The band registers' scan paths that cross between
trees are left to the hold repair, since the bands over tile 7 stand at
35 to 37% after global placement.

Results
-------

After the stage's hold repair (its legalizing and the global route that
follows), against A15 and A16 of run A15's record on the same floorplan.
The overflow after the repair is the sum over the congestion report that
the repair's route writes:

.. list-table::
   :header-rows: 1

   * -
     - A15
     - A16
     - A17
     - A18
   * - Band copies, chains, egress scan inputs repaired
     - yes, as before, no
     - no, as before, no
     - yes, grouped, yes
     - yes, zones grouped, yes
   * - First global route overflow
     - 160
     - 71
     - 130
     - 53
   * - Overflow after the repair
     - 215
     - 110
     - 214
     - 516
   * - Hold cells (of them in the east zone)
     - 7,436 (2)
     - 6,119 (2)
     - 6,276 (646)
     - 6,813 (735)
   * - Setup at SS after the repair
     - -20.3 ps
     - -22.7 ps
     - -19.4 ps
     - -21.4 ps
   * - Hold at FF after the repair, worst and total
     - -51.0 ps, -22.0 ns
     - -65.0 ps, -8.6 ns
     - -13.0 ps, -0.16 ns
     - -22.8 ps, -1.5 ns

A17 came closest to meeting hold: what is left are egress data inputs,
which the repair still leaves out (worst -13.0 ps, tile 7 into the first
delay stage). A18's first route was the lightest of all, but the repair
then padded the band registers' scan paths that cross between trees,
which lie at the corners, and the route after it overflowed 516 there
(x 610 to 640 um in both bands). The corners decide every variant: what
is added there, wires or cells, comes back as overflow.

The flow keeps A17's chains (A18's change is reverted with this record),
since it met hold best and its overflow after the repair equals A15's.
A17's database went on to detailed routing after this record was
written; its result is not part of it. The scan shift check and the
floorplan check's chain items have not been run on the grouped chains,
which only a routed top's netlist gives them.
