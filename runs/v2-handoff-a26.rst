===================================================
V2: hand-off files and timing of T8 and A26
===================================================

Run on the final databases of runs T8 and A26, commit ``2f480fb``:
``make check-liberty`` (tile), ``make handoff`` and ``make
timing-handoff`` (top).

Tile views against the tile's own timing
----------------------------------------

::

    liberty: pass, 106 arcs at ss within their tolerance
    liberty: pass, 106 arcs at tt within their tolerance
    liberty: pass, 106 arcs at ff within their tolerance

Each corner's Liberty was written in a session with that corner alone,
from the constraints without the clock port's driving cell.

Hand-off files
--------------

``make handoff DESIGN=pip_array`` gathered 15 files into
``build/pip_array/handoff`` and checked them against its manifest::

    handoff: pass, 15 files present, non-empty and as the manifest lists them

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``pip_array.gds``, ``.v``, ``.spef``
     - 132,977,362; 3,405,867; 44,531,590
   * - ``pip_tile.gds``, ``.lef``, ``.v``
     - 64,285,614; 254,841; 3,794,061
   * - ``pip_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 1,229,020; 1,226,767; 1,226,570
   * - ``pip_array_func_*.sdc``, ``pip_array_shift_*.sdc`` at SS, TT and
       FF
     - 2.1 to 2.3 MB each

The manifest's SHA-256 sums are in the folder, which is not committed.

Hand-off timing of the top
--------------------------

``make timing-handoff DESIGN=pip_array``, the tiles by their Liberty, a
session a corner and mode (``build/pip_array/timing_handoff/summary.txt``)::

    level           mode   corner group          setup ps   hold ps  setup failing  hold failing
    pip_array       func   ss     core_clk           +5.8      +5.3              0             0
    pip_array       func   ss     fab_clk          +687.3     +34.0              0             0
    pip_array       shift  ss     core_clk        +5531.1      +5.6              0             0
    pip_array       func   ff     core_clk         +180.0      +1.8              0             0
    pip_array       func   ff     fab_clk          +905.9      +6.0              0             0
    pip_array       shift  ff     core_clk        +5767.8      -6.1              0            23

    level           mode   corner boundary             side     setup ps   hold ps
    pip_array       func   ss     pip_array            inputs       +5.8      +5.3
    pip_array       func   ff     pip_array            inputs     +180.0      +5.3
    pip_array       shift  ff     pip_array            inputs    +1816.5      -6.1
    pip_array       shift  ff     pip_array            outputs   +1816.5     +32.9

In func both corners meet setup and hold, as sign-off does (setup +5.8
ps, hold +1.8 ps). In shift at FF this table counts 23 hold misses, the
worst -6.1 ps from ``eng_rsp_data[417]`` through two HB4xp67 delay cells
into the D input of tile 6's response register ``rsp_data_out[33]``,
whose clock comes 81.7 ps after the port budget's reference there.
Sign-off's slack check passes shift at FF on the same database. Its
report of the same path (``build/signoff/pip_array/timing/shift/FF/hold.rpt``)
reads +5.3 ps: the data arrive at 376.1 ps in both, but sign-off counts
the input budget from a clock arrival of 298.4 ps, that of
``g_tile[0].instr_q[152]``, where the hand-off session counts it from
287.0 ps. The two pick a different register as the port budgets'
reference in shift at FF, 11.4 ps apart. Which of them the
specification's budget means, and why the choice differs, is not
settled in this run; until it is, the hand-off's shift hold is listed as
open, with these figures.
