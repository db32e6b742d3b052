==================
A1: top placement
==================

The top was synthesized with the tile as a black box and placed on the
tile's placement-stage abstract (LEF with M1 to M6 obstructed, and a
timing model for each corner written in its own session). Eight tiles
stand unflipped at a pitch of 77.922 um: the 73.602 um tile and a
4.32 um channel. The die is 639.0 x 130.1 um.

The top's own cells, against the planned 15,000::

    synthesis   13,383 cells (5,878 flops, 36 clock gates, 5,417 inverters on flop outputs)
    placement   18,069 cells without taps (4,093 port buffers, about 590 repair buffers)

The first placement put the egress registers west of tile 7, and they
routed round the tile. Soft blockages now keep the channels to buffers.
With 5.7 um bands the east zone reached 64% after placement. Bands of
6.75 um bring it to 55.1%, with the spill in the bands over and under
tile 7 at 54%. Placement regions that forced whole egress bit chains into
the tile 7 bands were tried and routed worse, so they are not used.

Lines from the placement log::

    regions: west zone               9.990 um wide,  26.7% of  1196.4 um2
    regions: east zone               9.990 um wide,  55.1% of  1196.4 um2
    regions: north band, tile 7      6.750 um wide,  54.0% of   457.1 um2
    regions: south band, tile 7      6.750 um wide,  53.2% of   457.1 um2
    regions: utilization at most 55.1%
    place: 18069 cells without taps, SLVT 0.1% of them
    place: setup at ss, worst 59.3 ps, total 0.0 ps
    place: hold at ff, worst -0.4 ps, total -3.9 ps

The worst core-clock path runs from the core reset synchronizer to tile
7's ``rst_n``, whose setup in the tile's placement-stage model is 364 ps.
The next is the response valid under tile 7 fanning out to the 512 merge
cells of the egress. A second ``repair_design`` after legalization was
needed: without it about 430 ps of slew was left on that net and setup
missed by 46.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - A1
   * - East zone utilization
     - 64%
     - 55.1%
   * - Setup WNS at SS (ps)
     - -46.7
     - +59.3
   * - Global-route overflow
     - not measured
     - 19,169

The global-route estimate after five rounds still overflows, all of it
around tile 7 and the east zone, on M2, M4 and M6::

    M2              365132         97504           26.70%             5 /  1 / 6526
    M4              383074        147580           38.53%             3 /  1 / 7791
    M6              257323         36729           14.27%             3 /  0 / 3436
    M7              209121          7428            3.55%             0 /  1 /  3
    Total          1947041        421395           21.64%            12 /  9 / 19169

The tiles obstruct M1 to M6, M7 runs only upright and M8 and M9 carry
power, so every horizontal wire near the egress must fit in the 10 um
east zone and the 6.75 um bands. The top is not ready for detailed
routing. The next placement should keep each egress bit's registers at
the height of its tile 7 pin in the east zone, and send to the bands only
the bits whose pins lie near the top and bottom of the tile, so that no
register's wires cross the zone's height.

Not run: clock tree, routing, and any sign-off timing of the top.

A2: the same flow on bus ports
------------------------------

After synthesis kept the port buses and the chain stitcher renamed the
net it leaves between tile 7 and the east zone, the top was placed again
on a new placement-stage abstract of the tile (commit ``52dcb1a``)::

    regions: utilization at most 55.0%
    place: 18058 cells without taps, SLVT 0.1% of them
    place: setup at ss, worst 9.3 ps, total 0.0 ps
    place: hold at ff, worst -0.5 ps, total -8.6 ps
    Total          1947141        414670           21.30%            12 /  8 / 12969

The worst path is now the response valid under tile 7 into the egress
merge register, through the word strobes of the response merge and a
fan-out to 512 bits::

    Startpoint: g_tile[7].u_engine_retime.rsp_valid_out$_DFF_P_
    Endpoint: ctx_out_data[329]$_DFF_P_
                                   9.3   slack (MET)

Decoding the tag into word strobes one register earlier, in the last
delay register, would leave only the AND with the response valid in this
cycle. The overflow is lower than A1's but still all at the east end.

The scan shift simulation of the A2 top, with each tile read from the
routed database of run T4, passes on all 17 chains::

    scan: chain 16: 95 flops (95 of this level), 95 inversions, 2959 bits compared, pass
    scan: 17 chains, 48296 flops in chains, 48296 scan flops in the netlist
    scan: pass
