=============================================================
I3: the tile's own IR drop in the eight bump phases, measured
=============================================================

The tile's own check in the eight bump phases (``make DESIGN=pip_tile
check-ir-phases``) failed on run T8 at 1.057% (phase 4, VDD) and 1.006%
(phase 7, VSS) against the tile's 1.0% share, while the static IR maps of
both levels (run I2) read the tile's own part at 0.72% and 0.78% over the
same tiles. The two differed by more than a tenth of the limit.

Cause
=====

Both analyses split a cell's drop at the same nodes, the points where an
M7 strap of the top crosses an M6 strap of the tile. The maps take the
tile's part from an analysis of the tile with every one of those nodes
held at the supply. The phase check took it as the cell's drop less the
drop of the nearest node. A cell draws its current through several
nodes, so its drop is a weighted mean of the drops of the nodes around it
plus its drop with the nodes held ideal. Less the nearest node alone, the
top's spread between the nodes counts as the tile's.

The phase check feeds the mesh over the tile from the bumps over the tile
alone (one VDD bump in phase 4, 15 feed points), so its nodes spread from
0.03% to 1.98%; in the routed top (A26, tile 4, VDD) they spread from
0.03% to 0.84%. The worst cell of phase 4 on VDD (``wire9414`` at
52.54, 54.27 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - Drop
   * - the cell, from the bumps
     - 1.143%
   * - the nearest node
     - 0.086%
   * - the four nodes around it
     - 0.086%, 0.504%, 0.550%, 0.780%
   * - the tile's part as the check took it
     - 1.057%
   * - the cell with every node at the supply
     - 0.630%

So 0.43 points of the top's drop were counted as the tile's, and also in
the top's part of the same phase. The power (41.09 mW in the tile at 1.25
times the workload, the same current a cell in both), the M7 straps and
the layers' resistance are the same in both analyses and are not the
cause. Applied to the maps' own nodes, the nearest-node split also reads
too high (0.74 to 1.00%), so the cut mesh of the phase check only widens
the error.

Fix
===

The phase check now takes the tile's own part as the maps do: one more
analysis of the tile under the same M7 straps (``scripts/ir_maps_tile.tcl``)
with every node at the supply, shared by the phases whose straps agree
(all eight here). Each phase still reports the whole drop from its bumps
and the top's worst node, and a line splits its worst cell into both
parts. The tile's part still holds the M6 to M7 vias, which the
specification's top grid counts as the top's; held at the tile's M6 pins
instead, the part reads 0.633% on VDD and 0.691% on VSS, so the vias take
about 0.09 points.

Result
======

On T8's final database (commit ``d1d2552``, two phases at a time, 4 min
7 s with the workload's power table of the run before)::

    ir: worst tile drop 0.785% in phase 0 on VSS, limit 1.0% at 1.25 times the workload
    ir: worst drop from the bumps 2.553% in phase 6 on VSS, against 3.0% for both levels, with this tile's load alone
    ir: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (T8)
     - After (T8)
   * - tile's own part, VDD
     - 0.725 to 1.057% (phase 4), FAIL
     - 0.725% in every phase
   * - tile's own part, VSS
     - 0.774 to 1.006% (phase 7), FAIL
     - 0.785% in every phase
   * - whole drop from the bumps
     - 2.553% (phase 6, VSS)
     - 2.553% (phase 6, VSS)
   * - IR maps of both levels, tile's own part (I2)
     - 0.72% VDD, 0.78% VSS
     - the same, cell for cell

Both bad inputs still fail: ``ir_phases_power_x20`` with "phase 0 VDD
tile drop 14.492% is over 1.0%" and ``ir_phases_no_m7`` with "phase 0 has
no VDD straps on M7 over the tile".

Not checked: the whole drop of the phase check stays pessimistic, since
its mesh is cut at the tile's outline and fed from the bumps over the
tile alone; it passes at 2.553% against 3.0%. The workload power of the
check (32.87 mW at 1.0 times) lies 17% over the tile's sign-off power
(27.99 mW) and was not changed.
