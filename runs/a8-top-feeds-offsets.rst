===================================================================
A8 to A11: the top's tree balanced on routed wires, and branch offsets
===================================================================

Trials of the clock tree step that run A7 pointed to, each on the placed
database of A7, in a build folder of its own, through the clock tree
stage and a global route. No detailed route. The flow's tree after them is
that of A11 (``flow/pip_array_cts.tcl``, ``CTS_BRANCH_OFFSETS`` and
``CTS_ROUTE_OPTIONS`` in ``flow/pip_array.mk``).

What A7 showed
--------------

On A7's global route the registers on the taps of the east zone and of
the outer east channel (the egress, the engine retiming of tiles 6 and 7,
the context outputs) came 65 to 100 ps later than the clock tree stage's
placement estimate had put them: the egress registers at 582 to 621 ps at
SS, against 510 to 534 ps. All hang from one register feed at three tile
pitches, whose net ran 283 um to three taps (the outer channel's north
and south taps and the zone's) through a long-wire buffer; the legalizer
had moved the zone's tap 90 um down the zone. The tap's input slew was
305 ps on the global route's wires, and its wire alone 101 ps.

A8: feeds of their own, and arrivals read on the global route
--------------------------------------------------------------

Two changes to the tree step:

1. each zone gets a feed buffer of its own at the zone's north end, fed
   by the register feed, and its tap at the zone's middle; the south tap
   of each outer channel hangs from a buffer of its own at the channel's
   north end;
2. the delay rounds read the arrivals on a global route of the whole
   design (the global route stage's options; later rounds reroute only
   the changed nets) instead of the placement's estimate.

Lines from the stage's log::

    top tree: tile pins from 220.2 to 227.5 ps
    top tree: 94 branches, latest 509.4 ps; target 509.4 ps at the registers, 299.4 ps at the tile pins
    top tree: 403 delay cells; branches from 500.1 to 528.3 ps, tile pins from 291.6 to 306.5 ps

Read on a global route of the result (the stage's options, before any
repair):

.. list-table::
   :header-rows: 1

   * - Figure, global route's wires
     - A7
     - A8
   * - top registers at SS
     - 487 to 621 ps
     - 489 to 551 ps
   * - egress registers at SS
     - 582 to 621 ps
     - 507 to 551 ps
   * - tile pins at SS
     - 291 to 298 ps
     - 288 to 314 ps
   * - mean clock arrival, SS / FF
     - 541.8 / 357.2 ps
     - 510.1 / 327.5 ps
   * - latest register, late edge at SS
     - 662.2 ps
     - 588.6 ps
   * - hold at FF, worst / total
     - -148.1 ps / -252.3 ns
     - -82.8 ps / -197.6 ns
   * - setup at SS, worst
     - -19.5 ps
     - +1.7 ps
   * - overflow
     - 42
     - 32

Hold repair on A8's global route (``REPAIR_HOLD = 1``, 15 ps margin)
found 7,497 endpoints and had printed no round after about 45 minutes,
when the trial's one-hour time-out stopped it. Hold repair at this scale
does not fit the flow's stage times.

Where the hold misses lie
-------------------------

Nearly every hold miss is on a retiming register: the instruction and
engine-response registers and the ingress registers, which capture from
ports, and the engine-request and first egress registers, which capture
from tiles. The ports' minimum delay counts from the mean clock arrival,
and the 5% derates take about 30 ps at FF and 50 ps at SS off every such
path. Their other side has room, read on A7's tree at the clock tree
stage (placement estimate), as the worst hold slack:

.. list-table::
   :header-rows: 1

   * - Path
     - FF
     - SS
   * - instruction registers to the tile's pins
     - +68.5 ps
     - +155.7 ps
   * - response registers to the tile's pins
     - +97.8 ps
     - +224.5 ps
   * - ingress registers to tile 0's context pins
     - +106.0 ps
     - +195.5 ps
   * - engine-request registers to their ports
     - +46.6 ps
     - +95.2 ps
   * - context output registers to their ports
     - +67.2 ps
     - +96.8 ps

So these registers may take their clock earlier than the rest, by less
than that room. ``CTS_BRANCH_OFFSETS`` gives a branch a target that many
ps from the registers' target, by a part of its branch point's or its
first register's name.

A9 to A11: branch offsets
-------------------------

Each on A8's tree step, offsets in ps at SS, read on a global route
before repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Offsets
     - Hold at FF, endpoints / total
     - Hold at SS, endpoints / total
     - Earliest top register at SS
   * - A8
     - none
     - 7,497 with 15 ps margin / -197.6 ns
     -
     - 489 ps
   * - A9
     - instruction and response -30, engine request +40
     - 4,615 / -155.0 ns
     -
     - 463 ps
   * - A10
     - instruction, response and engine request -35; ingress, egress and context outputs -20
     - 4,208 / -78.9 ns
     - 2,757 / -68.8 ns
     - 458 ps
   * - A11
     - instruction, response and engine request -25; ingress, egress and context outputs -20
     - 4,517 / -162.7 ns
     - 3,553 / -170.4 ns
     - 469 ps

A9 set the engine-request registers later, which made their capture from
the tiles worse (-75.7 ps at FF, against -55.4 ps): a later capture
clock costs hold. A10 moves every retiming register earlier. Its earliest
top register (458 ps) lies 106 ps before the tiles' latest registers (the
latest tile pin, 313.8 ps, plus the tile's 250.1 ps of insertion), over
the 100 ps skew budget, so A11 takes 25 ps. The ingress and egress
registers move less than asked, since their branches had no delay left
to take out.

A11 came out worse than A10, though its registers lie within 10 ps of
A10's. The port budgets count from a reference register, the one nearest
the mean clock arrival at every corner: in A10 that was the ingress's
valid register (303 ps at FF on the early edge), in A11 an instruction
register of tile 1 (276 ps), which the offset had moved early, and every
input's hold moved 27 ps with it. No register lies near the mean at both
corners, since the branches differ in how much of their delay is wire,
so which one is picked, and with it every input's hold, jumps between
trees. The offsets are therefore left out of the flow for now
(``CTS_BRANCH_OFFSETS`` unset): the flow's tree is A8's. Hold stays to be
repaired, and the repair has to fit the stage's time (not done).

Also seen here: the tree step of A8 names its nets after their drivers,
which run A7 showed the timer cannot annotate from a SPEF; the step now
renames them itself, so the ECO stage finds none.
