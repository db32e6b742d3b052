==========================================================
A7: the top routed, streamed and signed off for the first time
==========================================================

The flow at commit ``bc5805b`` with the tree of trial A6 (one trunk for
the tiles and the top's registers), the tile of run T5 by its routed
views, eight threads. Hold repair is off at the top (``REPAIR_HOLD =
0``). The router's passes are capped at 20 (``flow/pip_array_route.tcl``),
so that the stage always writes its database. After a first sign-off run
on this database, an ECO stage (``flow/pip_array_eco.tcl`` of commit
``23a3eb1``) renamed 26 nets and turned two drivers SLVT; the figures
below the ECO heading and the sign-off run are from that database.

Clock tree
----------

Same placement as A5 and the trial A6, and the same lines as A6::

    top tree: 94 branches, latest 502.9 ps; target 502.9 ps at the registers, 292.9 ps at the tile pins
    top tree: 422 delay cells; branches from 494.0 to 520.8 ps, tile pins from 284.0 to 292.1 ps
    cts: setup at ss after repair, worst 14.2 ps, total 0.0 ps
    cts: hold at ff after repair, worst -74.1 ps, total -147701.2 ps

Global route
------------

Ten overflow rounds, 3 min 14 s; the stage took about ten minutes::

    M2              563698        102112           18.11%             1 /  0 / 13
    M4              563674        136066           24.14%             1 /  0 / 19
    M6              385105         18185            4.72%             1 /  0 / 10
    Total          2944515        392531           13.33%             3 /  0 / 42
    global_route: mean clock arrival before repair, 541.8 ps at ss, 357.2 ps at ff
    global_route: setup at ss after repair, worst 17.1 ps, total 0.0 ps
    global_route: hold at ff after repair, worst -148.0 ps, total -255213.1 ps

Overflow 42, against 958 for A5's tree: the trunk no longer crosses the
tiles. On these wires the egress registers, on the east zone's tap, came
at 582 to 621 ps at SS, 65 to 100 ps after the tree stage's estimate
(run A8 has the diagnosis).

Detailed route
--------------

Violations after each pass, 0 to 20::

    8639 1585 1318 718 628 576 557 552 550 549 467 447 447 443 431 227 226 250 227 225 49

2 h 28 min on eight threads, 12.3 GB at the peak. The first pass took 20
minutes. Of the 49 left, 45 are on M5 and 4 on M3: metal spacing 19,
end-of-line spacing 12, shorts 10, end-of-line keep-out 8; 45 of them lie
within 20 um of the south edge.

ECO and final
-------------

The first sign-off run on the final database found 26 clock nets with
their loads unannotated, in every corner; the project's clock-skew check
stopped on the same 26. They are the tree step's own nets, each named
after its driving buffer (``register_tap_e0_north`` drives the net
``register_tap_e0_north``): the SPEF is well formed, but the timer reading
it back leaves such nets' loads unannotated. Renamed with ``_net`` after
the name and extracted again, no driver is left in part. The ECO stage now
does that on the routed database, and turns the drivers of the two pins
over the slew limit (324.2 and 320.3 ps against 320) SLVT, which changes no
wire::

    eco: 26 nets renamed after their drivers
    eco: 2 drivers turned SLVT
    final: mean clock arrival after routing, 502.4 ps at ss, 326.9 ps at ff
    final: setup at ss after routing, worst 47.0 ps, total 0.0 ps
    final: hold at ff after routing, worst -114.0 ps, total -110906.8 ps
    final: cells and taps 76001.3 um2 over a core of 91182.2 um2, utilization 83.4%

The utilization counts the eight tiles as cells.

Sign-off
--------

``signoff run signoff/pip_array.toml --record`` on the ECO's final
database, every check, 53 minutes (DRC alone about 18, in 185 windows);
``patience = 4`` in the configuration. Verdict SIGNOFF FAIL: 7 checks
passed (lock, size, design, bench, coverage, mutants, goals). Fourteen
failed only because they passed while ``signoff/pending`` still listed
them from before the top was routed (gatesim, structure, placement,
macros, grid, antenna, power, corners, parasitics, electrical, sdc,
constrained, exceptions, record); their rows are gone. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - What fails
   * - slack
     - hold only: 3,526 of 18,250 endpoints at SS (worst -108.7 ps),
       3,901 at TT, 4,392 at FF (worst -120.4 ps), in both modes; 248
       output ports at FF (worst -16.8 ps); setup passes at every corner
       (+47.0 ps)
   * - clocks
     - port registers up to 64.4 ps (SS), 64.8 ps (TT), 69.2 ps (FF) from
       the mean clock arrival, against 44.5 ps
   * - routing
     - the router's 49 violations: 10 shorts, spacing and end-of-line
       rules, at the engine request ports on the south edge, which sit
       on the grid's via stacks under the VSS straps, two AHB ports on the
       north edge, and two egress wires over tile 7
   * - drc
     - 12 of M5.AUX.3 and 16 of M5.S.2, all within 0.3 um of the south
       edge
   * - lvs
     - the two shorts that routing lists; no other mismatch (the kit has
       no LVS deck: the command traces metal and vias to the cells' pins)
   * - ir
     - 4.20% on VDD and 7.79% on VSS against 1.6%, at the output buffers
       on the east edge of the east zone, which has no M7 strap of its
       own
   * - crossings, equiv, rtl
     - the configuration had no ``[[crossing]]`` entries, and the tiles'
       scan inputs, which the top's scan stitching rewires, differed in
       the comparison; see the partial run below
   * - levels
     - the tile's own run (T5) is OPEN on electrical

The configuration then got five ``[[crossing]]`` entries (the handshake's
synchronizers, the held configuration data as qualified, and the two
reset synchronizers) and holds the tiles' scan inputs at 0 in the
comparison (with the scan enable low a tile reads none).
``signoff run signoff/pip_array.toml --only equiv,rtl,crossings --record``
on the same database (its record item fails, since these checks give no
figure to record): equiv and rtl pass; crossings passes six of seven
items and fails on the request's synchronizer, whose first stage also
feeds tile 1's ``scan_in[12]``: the top's scan stitching put the chain
through it: the stitching kept synchronizers' first stages off the end of
a chain, but not off the end of a stretch before a tile. It now keeps
them off every stretch's end, and the floorplan check, which looked at the
chains' ends only, now fails a stretch that leaves the top from such a
flop: on A7's placement ``FAIL scan clocks chain 12 leaves
u_request_sync.first_stage$_DFF_P_ for g_tile\[1\].u_tile``; on a global
placement with the mended stitching it passes, and its new bad input
(``tests/cases/floorplan_pip_array_sync_before_tile.tcl``) fails it.
The top has not been placed and routed again with it.

Power: 243.5 mW at the workload, each tile counted with its own run's
27.58 mW.

Clock insertion and skew across both levels
-------------------------------------------

``make check-clock-skew DESIGN=pip_array``, from both levels' final
netlists and parasitics, at SS in ``func``::

    clock skew: insertion from core_clk to any register 584.3 ps (limit 595), at u_egress.delay_data[70]$_DFF_P_
    clock skew: FAIL, skew 146.4 ps between g_tile[0].instr_q[113]$_DFF_P_ and u_egress.delay_data[70]$_DFF_P_, over 100
    clock skew: tile pins at 261.3 to 285.5 ps, each over the trunk's 245 ps; tiles' insertion 247.9 to 253.7 ps
    clock skew: tile-to-tile hand-offs -21.9 to +4.9 ps, within 25
    clock skew: FAIL, hand-off ingress to g_tile[0].u_tile, launching and capturing registers 65.2 ps apart, over 25
    clock skew: FAIL, hand-off g_tile[7].u_tile to egress, launching and capturing registers 80.7 ps apart, over 25

(The tile lines are summarized here from the check's table.) The insertion
is within its budget; skew, the ingress and egress hand-offs and the
trunk's share are not. On the extracted wires the top's registers spread
from 438 to 584 ps, wider than the tree stage's estimate (494 to 521 ps)
had them: the balance was read on the placement's estimate, which the
global route's wires, and then the extracted ones, do not follow alike on
every branch.

Flat timing across both levels
------------------------------

``make check-flat-timing DESIGN=pip_array``, both levels' final netlists
and parasitics, one corner and mode a session, about 30 minutes for the
four::

    flat timing: setup, worst -21.8 ps, u_core_reset.stages[1]$_DFF_PN0_/QN to g_tile[0].u_tile/config_port.constant_word[2].stored[9]$_DFF_P_/D
    flat timing: hold, worst -109.7 ps, eng_rsp_data[448] to g_tile[7].u_engine_retime.rsp_data_out[0]$_DFF_P_/D
    flat timing: hold on boundary paths, worst -47.3 ps, g_tile[7].u_tile/ctx_out_data[416]$_DFF_P_/QN to u_egress.delay_data[416]$_DFF_P_/D
    flat timing: hold, worst -103.5 ps, eng_rsp_data[448] to g_tile[7].u_engine_retime.rsp_data_out[0]$_DFF_P_/D
    flat timing: hold on boundary paths, worst -76.9 ps, g_tile[7].u_tile/ctx_out_data[416]$_DFF_P_/QN to u_egress.delay_data[416]$_DFF_P_/D
    flat timing: FAIL in ss-func ss-shift ff-func ff-shift

(The first three lines at SS in func, the last three at FF in func.)
Flat, the core reset's path from its synchronizer in the west zone to
tile 0's configuration registers misses setup by 21.8 ps at SS, which
the tile's timing view (sign-off's slack check) passes; the hold misses
are those that sign-off lists. Tile-to-tile boundary paths hold at 14.3
ps or more at FF in shift, and 20.6 ps or more at SS in func.

Hand-off
--------

``make handoff DESIGN=pip_array`` wrote the GDS, the netlist and the SPEF
of the final stage and the SDC of each mode at SS and FF, each corner in
a session of its own (about 2 minutes).

Picture
-------

``runs/pictures/pip_array_final.png`` (``make pictures DESIGN=pip_array
PICTURE_STAGE=final``): the tiles as outlines, the top's registers
coloured by unit. The orange columns in the bands over and under tile 7
and in the east zone are the egress delay registers, which the floorplan
places there in rows.

Own checks on the routed top, and their bad inputs
--------------------------------------------------

``make check check-scan-shift check-xprop check-slvt DESIGN=pip_array``
on A7: the 17 scan chains shift through both levels' final netlists
(3,054 cycles; the tiles' flops in each core chain), no control output is
unknown after reset, SLVT is 6.8% of 19,453 cells; the floorplan check on
the placed top fails two items (the east zone at 60.1% after placement's
port buffers, and 25 context output pins off the height of tile 7's),
both listed, and, with the check as mended, the scan chain through the
synchronizer.

Each bad input of ``tests/cases`` made its check fail with its expected
line on the routed top. For the flat-timing (late capture clock) and
clock-skew (late launch clock) bad inputs that shows nothing here: the
unmodified top already fails with the same lines (hold on the boundary
path from tile 7 at FF, -76.9 ps; the ingress hand-off 65.2 ps apart),
so these two runs do not show the checks catching their bad inputs; the
tile's runs (T5), which pass unmodified, do.
