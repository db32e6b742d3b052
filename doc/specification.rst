=====================================
Packet instruction stage array (PIP)
=====================================

The packet instruction stage array takes one parsed packet header context
per core clock from the parser, passes it through eight identical stage
tiles in order, and hands it to the traffic manager exactly 45 cycles later.
Each tile executes one 256-bit VLIW instruction on the context. There is no
backpressure anywhere in the array, so the array sustains one packet per
clock, 1.125 G packets/s at 1.125 GHz.

The design is built in ASAP7 as two levels. The tile (``pip_tile``) is
hardened once and placed eight times. The top (``pip_array``) holds the row
of tiles and its own logic in narrow channels around them.

.. contents::
   :local:
   :depth: 1

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Tile
     - ``pip_tile``
     - 8
     - 26,000
   * - Top
     - ``pip_array``
     - 1
     - 15,000 of its own

The array holds about 223,000 placed cells and no macro other than the
tile. The planned cell counts are estimates. The sign-off configuration
``cells`` setting is twice each estimate, because synthesis settings move
the count by up to half.

The sizing parameter ``ALU_SLOTS`` gives the number of ALU slots in a tile
(accepted range 3 to 6). Its value is set in the package ``pip_pkg``, is
read by both levels, and is never overridden at an instance. The
instruction encoding always holds six slots, so the parameter never changes
the instruction width. The chosen value and the synthesis counts that led
to it are recorded in the README.

Context
=======

A context is the unit that flows through the array.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - valid
     - 1
     - A packet is present in this cycle
   * - pointer
     - 8
     - Program pointer, carried unchanged through every stage
   * - data
     - 512
     - Sixteen 32-bit words, word ``w`` at bits ``32w+31:32w``
   * - tag
     - 10
     - Response tag, on the tile-to-tile bus only

The pointer is not used by the array. It is delivered with the packet so
that the program store and the traffic manager can follow it.

Every register that holds context data, pointer or tag is loaded only when
the valid bit that travels with it is 1, and holds its value otherwise. Its
clock is gated by that valid bit. The valid bits themselves are loaded in
every cycle. A port that carries context data therefore shows the last
valid packet's value while its valid bit is 0.

Tile pipeline
=============

The tile is exactly five cycles long. Its input register (S0) captures the
context from the west edge, and its output register (S4) drives the east
edge. A packet whose ``ctx_in_valid`` is sampled high at clock edge ``k``
appears on ``ctx_out_`` after edge ``k+4``, so its output is presented in the
fifth cycle after the cycle in which it was presented.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Stage
     - Register at its end
     - Work in the cycle that ends there
   * - S(-1)
     - instruction
     - ``instr_valid`` and ``instr_data`` are captured one cycle ahead of
       their packet.
   * - S0
     - input
     - The context, pointer and incoming tag are captured. The instruction
       is decoded into operand selects, one-hot destinations and unit
       controls, which are registered with the packet.
   * - S1
     - operand
     - The operand crossbar selects the ALU, shift-mask and key operands
       from the sixteen context words or the eight constants. The key
       register drives the engine request.
   * - S2
     - execute
     - The ALU slots and shift-mask units compute their results. Eight
       condition bits are formed and registered.
   * - S3
     - action
     - The branch table matches the condition bits and gives the commit
       predicates. The engine response of the previous stage is captured
       from the south edge.
   * - S4
     - output
     - The merge writes committed results and the response halves into the
       context, which drives the east edge.

A sixth cycle in every tile would take the array to 1 + 48 + 4 = 53 cycles,
past its limit of 52, so no stage may be added. Every path closes within S0 to S4 at 889 ps.

Instruction
===========

The instruction for a packet is presented at the tile one cycle before the
packet. It applies to that packet alone. If ``instr_valid`` was 0 in that
cycle, the packet passes the tile unchanged: no result commits, no engine
request is made, and the tag it carries out is zero. The incoming response
is still merged into it as its tag asks, because that response belongs to
the previous stage's instruction.

Encoding
--------

The encoding is laid out for six ALU slots. Bits of slots at or above
``ALU_SLOTS`` and bits 255 to 191 are reserved. Reserved bits are never
read by the tile, and the top does not retime them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``16s+15 : 16s``
     - ALU slot ``s`` (``s`` = 0 to 5)
   * - ``96+4c+3 : 96+4c``
     - Condition ``c`` (``c`` = 0 to 7)
   * - ``145 : 128``
     - Shift-mask unit 0
   * - ``163 : 146``
     - Shift-mask unit 1
   * - ``164+4k+3 : 164+4k``
     - Key word select ``k`` (``k`` = 0 to 3), a context word index
   * - ``180``
     - Engine request enable
   * - ``185 : 181``
     - Response low half: enable (185) and destination word (184:181)
   * - ``190 : 186``
     - Response high half: enable (190) and destination word (189:186)
   * - ``255 : 191``
     - Reserved

An ALU slot field:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``2:0``
     - Operation
   * - ``6:3``
     - Operand A, a context word index
   * - ``11:7``
     - Operand B select. With bit 11 at 0, bits 10:7 give a context word.
       With bit 11 at 1, bits 9:7 give a constant and bit 10 is ignored.
   * - ``15:12``
     - Destination context word

A shift-mask unit field:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``3:0``
     - Source, a context word index
   * - ``8:4``
     - Rotate amount, 0 to 31
   * - ``13:9``
     - Mask select, coded as an ALU slot's operand B select
   * - ``17:14``
     - Destination context word

A condition field holds a source in bits 2:0 and an invert bit in bit 3.

ALU operations
--------------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result
     - Flag
   * - 0
     - ADD
     - A + B, modulo 2\ :sup:`32`
     - result is not zero
   * - 1
     - SUB
     - A - B, modulo 2\ :sup:`32`
     - result is not zero
   * - 2
     - AND
     - A & B
     - result is not zero
   * - 3
     - OR
     - A | B
     - result is not zero
   * - 4
     - XOR
     - A ^ B
     - result is not zero
   * - 5
     - CEQ
     - 1 if A equals B, else 0
     - the result bit
   * - 6
     - CLTU
     - 1 if A < B as unsigned numbers, else 0
     - the result bit
   * - 7
     - CLT
     - 1 if A < B as two's complement numbers, else 0
     - the result bit

Not equal, greater-or-equal and the other orders are formed by swapping
operands or by a condition's invert bit.

Shift-mask units
----------------

A shift-mask unit rotates its source right by the rotate amount and ANDs
the result with the mask. A right shift, a left shift and a field extract
are all one rotate and one mask. Its flag is 1 when the result is not zero.

Conditions
----------

Each of the eight condition bits is ``flag[source] ^ invert``. Sources 0 to
5 are the flags of ALU slots 0 to 5, and sources 6 and 7 those of shift-mask
units 0 and 1. A source that names a slot at or above ``ALU_SLOTS`` reads 0.

Branch table
============

Each tile holds a 16-entry match and action table and eight 32-bit
constants in flip-flops, written over the configuration port and never
read back.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Match
     - ``7:0``
     - Care mask
   * - Match
     - ``15:8``
     - Value
   * - Action
     - ``5:0``
     - Commit ALU slot 0 to 5
   * - Action
     - ``6``
     - Commit shift-mask unit 0
   * - Action
     - ``7``
     - Commit shift-mask unit 1

Other bits of both words are ignored. Entry ``e`` matches a packet when
``((cond ^ value) & care) == 0``. The lowest matching entry wins, and its
action gives the commit predicate of each ALU slot and shift-mask unit. A
result whose predicate is 0 is dropped. When no entry matches, no ALU or
shift-mask result commits. The match is made in one cycle, from the
registered condition bits to the registered predicates.

Writing an entry
----------------

An entry is written as two words. A match word write goes to a staging
register, together with the entry number. An action word write to entry
``e`` then commits the staged match word and the action word to the entry at
one edge, if the staging register holds a match word for entry ``e``, and
empties the staging register. Otherwise it writes the action word alone and
leaves the staging register as it was. A second match word write replaces
the staged one. A packet therefore sees either the whole old entry or the
whole new entry, and a lone action write never changes a match.

Reset
-----

A core reset clears every entry, every constant and the staging register.
After it, entry 0 has a care mask of zero, matches every packet and
commits nothing, so every packet passes the tiles with only its engine
responses merged until software loads the tables again.

Result merge
============

The merge writes into the S3 copy of the context, in this order, so that a
later write to the same word replaces an earlier one:

#. ALU slot 0 to ``ALU_SLOTS``-1, each if its predicate is 1
#. shift-mask unit 0, then 1, each if its predicate is 1
#. the response low half (bits 31:0), if its tag enable is 1 and the
   response was valid
#. the response high half (bits 63:32), likewise

The engine response therefore wins over every result, and its high half
over its low half. Words that nothing writes pass unchanged. The merged
context, the packet's pointer and its own instruction's tag drive the east
edge.

Engine access
=============

The key register holds four context words picked by the key word selects,
key word ``k`` at key bits ``32k+31:32k``. It is loaded, and
``eng_req_valid`` is 1, for a valid packet whose instruction has the engine
request enable set.

The response to stage ``i``'s key is merged by stage ``i+1``. At the array's
pins the engine latency is exactly five core clock edges, from the edge
that launches ``eng_req_`` to the edge that samples ``eng_rsp_``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event for a packet captured by tile ``i``'s S0 at edge ``t``
   * - ``t+1``
     - Tile ``i`` loads its key register (S1)
   * - ``t+2``
     - The top's request retiming register launches ``eng_req_[i]``
   * - ``t+7``
     - The top's response retiming register samples ``eng_rsp_[i]``
   * - ``t+8``
     - Tile ``i+1`` captures the response (its S3)
   * - ``t+9``
     - Tile ``i+1`` merges it (its S4)

Stage 7's response is merged by the egress logic of the top. The tag that
travels with the context tells the merging stage where each half goes.
The tag is ``{hi_en, hi_word, lo_en, lo_word}`` from the instruction, with
both enables forced to 0 when the engine request enable is 0, and the whole
tag zero when the instruction is not valid. Tile 0 receives a zero tag and a
tied-off response.

Array pipeline
==============

.. list-table::
   :header-rows: 1

   * - Position
     - Registers
     - Cycles
   * - Ingress register, west zone
     - 1
     - 1
   * - Tiles 0 to 7
     - 5 each
     - 40
   * - Egress delay (3) and merge (1), east zone and bands over tile 7
     - 4
     - 4
   * - Total
     -
     - 45, limit 52

A packet whose ``ctx_in_valid`` is sampled at edge ``k`` is captured by the
ingress register at ``k``, by tile 0's S0 at ``k+1``, by tile ``i``'s S0 at
``k+1+5i``, by tile 7's S4 at ``k+40``, and by the egress merge register at
``k+44``. It is presented at ``ctx_out_`` in the 45th cycle after the one in
which it was presented.

The egress delays tile 7's context, pointer and tag by three registers.
Tile 7's key launches at the top's pins at ``k+38`` and its response is
sampled at ``k+43``. The merge register takes that response straight from
the response retiming register and merges it with tile 7's tag into the
delayed context at ``k+44``, by the same rule as a tile's merge.

The instruction for tile ``i`` is sampled at the array's pins at edge
``k+5i-1``, that is one cycle before its packet at the array pins for tile
0. The top retimes it once in the north band over the tile, and the tile
captures it one edge later, one edge before the packet.

Configuration
=============

The configuration path writes branch tables and constants from a 32-bit
AHB-Lite slave on the fabric clock. Register and timing details are in the
interface specification.

#. The AHB slave decodes the address, checks the transfer and holds the
   tile index, word address and data in holding registers in the fabric
   domain. The holding registers have no reset.
#. A four-phase handshake carries the write to the core domain. The fabric
   side raises a request. The core side synchronizes it through two flops,
   captures the held address and data, and starts the write.
#. The write travels the north band in a pipeline of one register for each
   pair of tiles, with one ``cfg_we`` for each tile decoded from the tile
   index. Tiles 0 and 1 take it from the first register, tiles 6 and 7 from
   the fourth.
#. Four core cycles after the write starts, when it has passed the last
   pipeline register, the core side raises the acknowledge. The fabric side
   synchronizes it through two flops, ends the AHB transfer with OKAY and
   drops the request. The core side drops the acknowledge when it sees the
   request low.

Inside the tile the configuration port is registered once. A write whose
``cfg_we`` is sampled at edge ``k`` changes the entry or constant at edge
``k+1``. A packet whose S1 register loads at ``k+2`` or later uses the new
constant, and one whose S3 register loads at ``k+2`` or later uses the new
entry.

Clock domains and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 889 ps
     - Context path, tiles, configuration pipeline and the core side of the
       handshake
   * - ``fab_clk``
     - 2,000 ps, asynchronous to ``core_clk``
     - AHB slave and the fabric side of the handshake

The configuration handshake is specified at these two periods only.

Every signal that crosses between the domains passes a two-flop
synchronizer: request and the core reset hold (fabric to core), acknowledge
and core busy (core to fabric). The hold's synchronizer is a reset
synchronizer, which asserts at once. The held address and data cross as data
qualified by the synchronized request, and are stable whenever it is high.

Each domain has its own reset synchronizer at the top, with asynchronous
assertion and release after two edges of its own clock. A third one, on
``fab_clk`` and driven by ``core_rst_n``, sets the core reset flag. A fourth,
on ``fab_clk`` and driven by the flag, sets the core reset hold, which a
fifth, on ``core_clk``, turns into the reset of the configuration pipeline
and the core side of the handshake. The control registers are reset
synchronously by the synchronizer outputs. The two-flop synchronizers have
no reset, so a fabric reset leaves the core reset flag as it is. In test
mode (``test_mode`` at 1) the synchronizers are bypassed and the reset ports
act directly.

Core reset alone
----------------

While ``core_rst_n`` is low:

* every valid bit of the context path, the instruction path, the engine
  request and the configuration pipeline is cleared at the first core edge;
  packets in flight are dropped and no packet is accepted
* branch tables, constants and staging registers are cleared
* context data registers, which have no reset, keep their values
* a configuration write in the pipeline is dropped

In the fabric domain the core reset flag is set at once by an asynchronous
set and passes two more ``fab_clk`` flops before any fabric logic uses it.
While the synchronized flag is 1, a tile access that is waiting on the
handshake ends with ERROR and drops its request, and a new tile access gets
ERROR without a request. The status register shows it. If those two flops
first sample the flag at 1 at ``fab_clk`` edge ``s``, and the flag's
synchronizer first samples ``core_rst_n`` high at edge ``b``, the flag is
released at edge ``b+1``, and tile accesses and status reads taken at edges
``s+2`` to ``b+3`` see the core reset. After a pulse that ends before the
next ``fab_clk`` edge, ``s`` and ``b`` are that edge, so accesses taken at
that edge and the one after it are still answered normally.

The fabric side can therefore raise a request after the core side has been
reset, up to edge ``s+1``. To keep such a write from being made, the core
reset hold is set with the flag and released two ``fab_clk`` edges after
it, at ``b+3``. The configuration pipeline and the core side of the
handshake stay in reset until two ``core_clk`` edges after that. By then the
fabric side has dropped every request raised before it saw the reset, so no
such write is made after the reset. After its reset the
core side accepts a request only once it has seen the request low. In test
mode the hold is bypassed like the synchronizers, so the configuration
pipeline follows ``core_rst_n`` directly, and a write raised before the
fabric side saw a short core reset can still be made after it. The flag is
then bypassed too, so the fabric side misses a pulse that falls and rises
between two ``fab_clk`` edges, and a write that such a pulse drops from the
core side waits on the handshake until a fabric reset.

The instruction path leaves reset one edge before the context valid bits.
If ``core_rst_n`` is first sampled high by the synchronizer at core edge
``a``, the first instruction for tile 0 is accepted at the pins at edge
``a+2`` and the first packet at edge ``a+3``. A packet presented at edge
``a+2`` is dropped. For a tile alone, with ``rst_n`` first sampled high at edge
``r``, the first instruction is accepted at ``r`` and the first packet at
``r+1``, and a configuration write sampled at ``r`` is applied at ``r+1``.

Fabric reset alone
------------------

While ``fab_rst_n`` is low the AHB slave holds HREADYOUT low and accepts no
transfer, and a transfer in progress is abandoned without a response.
HREADYOUT goes low at once when ``fab_rst_n`` falls, and rises again after
the second ``fab_clk`` edge at which ``fab_rst_n`` is sampled high, the first
edge at which the slave can capture an address. A write already in the
handshake is either made whole at its tile or not made at all, because the
holding registers are not reset. After the reset the fabric side raises no
request until the synchronized acknowledge and core busy are both 0. The
core domain, its packets and its tables are not affected.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 889 ps, ``fab_clk`` 2,000 ps
   * - ``shift``
     - 1
     - 1
     - every clock at 10 ns

Every flip-flop is a scan flip-flop except the flops of the reset
synchronizers. The tile has 16 chains from ``scan_in[15:0]`` on the west
edge to ``scan_out[15:0]`` on the east edge, stitched by location before
the clock tree and ordered again once the tree is built: each chain keeps
its flops and ports and visits them clock leaf by clock leaf, nearest
first, since a scan path between two leaves needs a hold cell far more
often than one within a leaf (trial U1: 1,923 of 2,760 links between
leaves carried one, 72 of 2,515 within one). In the
top, core chain ``c`` runs from ``scan_in[c]`` through the west zone, tiles 0
to 7 in order, picking up the band flops over and under each tile between
that tile and the next, and the east zone to ``scan_out[c]``. Within each
stretch between tiles, a chain takes the flops behind one clock gate
after another, ungated flops first, so that a scan path leaves one clock
tree for another only once for each gate; the egress stages, each behind
a gate of its own, otherwise missed hold on most of their scan paths. The
fabric clock flops form chain 16 of their own. No chain mixes clocks. The chains
use ASAP7's SDFH cells, whose output is inverted, so the data at
``scan_out`` is the shifted pattern inverted once for every flop in the
chain.

The tile's clock tree is the stock tree builder's, with one change: a
register more than 55 um from its leaf buffer gets a leaf of its own, a
buffer of the leaf's cell at the register, fed from the net that feeds the
leaf. The builder clustered the tile's few ungated registers, which lie
all over the tile, on two leaves, and left one 68 um from its buffer (run
R2: 77.0 ps of clock slew at TT against 60).

Hold cells are the kit's delay cells HB1 to HB4. The timing repair takes
HB4, the most delay for its area, however little a path lacks; after each
hold repair at the global route each hold cell is made the smallest size
that keeps its paths and its driver's at the hold and setup margins, and
after the first a cell that its paths no longer need goes. The tile's
input port buffers are HB4 delay cells: an input's minimum delay is 0
against the mean clock arrival, and beside a plain buffer 811 inputs
lacked 28 ps of hold at FF at the median (run R1).

Clock gates are ASAP7 ICG cells behind the wrapper ``pip_clock_gate``. Their
test enable is ``scan_en``, so every register shifts in ``shift`` mode.

Floorplan
=========

Tile
----

The tile is a rectangle 1.6 times as tall as it is wide, sized for 54%
utilization of the routed tile (cells and taps over the core area; fill and
decap excluded). Port buffers, taps, timing repair and the clock tree add
about 7% to the synthesized and scanned cell area, so the core area is
1.07 times the scanned area divided by 0.54. At the planned 26,000 cells
the scanned area is about 3,700 um\ :sup:`2`, the core about
7,300 um\ :sup:`2`, and the tile about 67.5 um by 108 um. The outline is
fixed at RTL freeze from the measured scanned area and is never enlarged.

With five ALU slots the flow measures 4,121 um\ :sup:`2` after scan, which
gave a core of 71.442 um by 114.480 um. Routed, that tile held 12.8% more
cell and tap area than its scanned netlist and reached 56.8%, so the
outline now takes a growth of 1.13 in place of 1.07. A margin of 1.08 um
on every side keeps the M5 straps clear of the north and south pins, and
the 1.6 is the die's, margins included. The die's width is the nearest
multiple of 0.432 um, which holds whole sites (0.054 um) and keeps each
tile's corner on the top's M4 and M5 tracks (0.048 um) at the top's tile
pitch, and the core's height is the next whole row (0.27 um) above 1.6
times that width. The die is then 75.168 um by 120.420 um (1.602) and the
core 73.008 um by 118.260 um. The earlier outline, 75.600 um by
119.880 um, took the 1.6 for the core alone and left the die at 1.586
(runs T5 to T8 and R1).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``ctx_in_``, ``scan_in``
   * - East
     - ``ctx_out_``, ``scan_out``
   * - North
     - ``instr_``, ``cfg_``, ``core_clk`` (at the centre), ``rst_n``,
       ``scan_en``
   * - South
     - ``eng_req_``, ``eng_rsp_``

Context pins of bit ``b`` lie at the same height on the west and east
edges, so tile-to-tile wires run straight across a channel. The sixteen
context words run as horizontal bands from the west pins to the east pins,
with the input and output registers at the edges. The crossbar, execution
units and branch table sit in a central column, the instruction register
along the north edge and the key and response registers along the south
edge.

Signals use M1 to M6. The supply grid has M1 and M2 rails, M5 straps over
the whole tile at a pitch of 5.4 um or less, M3 straps added over the
crossbar and merge, and M6 straps, which are the tile's supply pins.

Top
---

The eight tiles stand in one row, unflipped, on a pitch of the tile width
plus one channel. Every region of the top is at most 10 um wide: the
west zone, the seven channels, the east zone, and the north and south
bands. With the planned tile the top is about 640 um by 128 um.

The placed top uses a west and an east zone of 9.99 um, channels of
4.32 um and north and south bands of 9.99 um. With the five-slot tile at
its final outline the pitch is 79.488 um and the die 651.564 um by
140.400 um. The channels take only buffers, so that no register sits west
of a tile whose data it takes from the east.

Each egress bit keeps its three delay registers and its merge register in
one row, placed before global placement and fixed there for the rest of
the flow. The slots skip the band's M3 strap pairs, since legalizing the
registers off them once moved five merge registers a row away from their
ports. The east zone takes one bit a
row, level with the bit's pin on tile 7 as far as the rows allow. The 78
lowest and the 94 highest bits go to the south and north bands over the
east end of tile 7, a few to a row. Each output port stands on the east
edge within one row height of its bit's row, so the ports of the band bits
lie level with the bands rather than with their pins on tile 7. The bands are 9.99 um tall because the band
bits' wires and the engine buses cross the corners beside the east zone,
and at 6.75 um their horizontal tracks overflowed there.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West zone
     - Ingress register, AHB slave, handshake and reset synchronizers
   * - North band
     - Instruction retiming over each tile, configuration pipeline
   * - South band
     - Engine request and response retiming under each tile
   * - East zone, and the bands over and under tile 7
     - Egress delay and merge

The floorplan script reports the utilization of each region. No region may
exceed 60% after global placement. Top signals use M1 to M7. M8 and M9
carry power only, in a mesh fed from the flip-chip bumps.

Clocking
========

``core_clk`` enters at the centre of the north edge of the top, over the
channel between tiles 3 and 4. A balanced trunk feeds the eight tile clock
pins, each at the centre of its tile's north edge, and the top's own
flops.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
   * - Top clock port to any flop
     - 595 ps
   * - Tile clock pin to any flop
     - 350 ps
   * - Top trunk, port to tile clock pin
     - 310 ps
   * - Skew across the array
     - 100 ps
   * - Adjacent tiles' boundary registers, ingress and egress registers
     - 25 ps at the slow corner

The first two limits are the requirements'. The trunk's share is derived
from the routed tile: in the flat timing of the top's run A12 each tile's
latest flop came 247 to 255 ps after its clock pin at SS (run T5 of the
tile). The trunk may take the rest of the 595 ps, less 30 ps kept for later
runs of the tile, so 595 - 255 - 30 = 310 ps, and a tile then has 285 ps
from its pin, within its own 350 ps. The 100 ps of skew is held by
balancing the top's flops to the tiles' boundary flops, as below.

The top's core flops are balanced to the arrival at the tiles' boundary
flops, which is the tile pin arrival plus the tile's own insertion, and not
to the tile pins.

Each tile clock pin is driven by a buffer of its own, placed in the north
band above the pin, and each tile's branch is delayed on its own. A trunk
buffer that drove two tile pins directly was a leaf of the tree, and the
global router, which gives the clock layers only to nets that drive other
clock cells, routed one of its 40 um branches on M2, so the two tiles of a
pair arrived 10 ps apart.

Each egress delay stage and the merge stage has one clock gate in the RTL,
and its registers lie in the east zone and in the bands over and under
tile 7. The layout copies each of these four gates once into each band,
next to that band's registers. A copy has the same clock, enable and test
enable as its original and clocks only the registers of its band, so the
gated clock of every register is the same function of the same inputs as
in the RTL. Each region's registers then hang from a tree of their own,
which the clock tree step delays to the common arrival like any other
gate. With one tree across the three regions, the band registers arrived
20 to 30 ps after the zone's.

A clock gate's enable that comes from an input port gets a buffer of its
own from the port's net, and hold repair leaves the nets from the port to
the enable alone. A gate's clock arrives well before the mean arrival that
the port budgets count from, so a delay cell on that path costs the enable
its setup margin.

The delay chains that balance the top's branches are sized on the global
route's estimate of the wires. After routing, each chain's cells may be
turned into a slower flavour of the same size (SLVT, LVT, RVT), which
delays the branch without moving a wire, until every branch arrives with
the latest one. The 25 ps limit applies between the ingress register and
tile 0's S0, between each tile's S4 and the next tile's S0, and between
tile 7's S4 and the egress registers. Between tiles the pin arrivals are
matched, because the tiles are identical.

Port budgets
============

The top's budgets are the specification's limits, counted from the mean
clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``ctx_in_``
     - input 400 ps
   * - ``ctx_out_``
     - output 445 ps
   * - ``instr_``
     - input 355 ps
   * - ``eng_req_``, ``eng_rsp_``
     - output and input 480 ps
   * - ``ahb_``
     - input and output 800 ps on ``fab_clk``

Every tile port is registered on both sides, so a tile-to-tile path is a
flop, a port buffer, a channel of at most 10 um, a port buffer and a flop.
With 27 ps of setup uncertainty, 862 ps remain for both tiles' parts and
the channel. The tile's input delay ``Di`` and output delay ``Do`` must
therefore satisfy ``Di + Do >= 862 + c``, where ``c`` is the channel wire of
about 20 ps. The tile uses ``Di`` = 420 ps on every input and ``Do`` = 470 ps
on every output, which leaves 442 ps inside the tile on each input path and
392 ps on each output path. Each minimum delay is 0, so the tile pads its
own hold at every input against data that arrives with the clock. The
same budgets serve the paths to and from the top's retiming registers.
In ``shift`` mode every port has 4 ns in and out at 10 ns.

Power
=====

The static IR drop limit is 3% of the supply on each rail at 1.25 times the
peak workload power. The drops of the two levels add, so the limit is
shared as 1.0% inside the tile and 2.0% in the top. At the workload's own
power, which is what the sign-off analysis uses, these are 0.8% and 1.6%.

The peak workload is the array testbench's sustained run: back-to-back
minimum packets on random headers with every slot, the engine port and the
merge active.

Bumps
-----

The top is fed from flip-chip bumps on a square array of 50 um pitch, each
a 16 um pad. On the 651.564 um by 140.40 um die the array has 13 columns and
3 rows. VDD and VSS alternate along every row and every column, with VDD at
the south-west bump, so each rail has bumps in all three rows and in every
column.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch, pad
     - 50 um, 16 um
   * - Columns, rows
     - 13, 3
   * - Bumps
     - 20 VDD (the four corners among them), 19 VSS
   * - South-west bump's centre from the die's west and south edges
     - 25.782 um and 20.20 um, which centres the array on the die
   * - Range of that position
     - 8.0 to 43.564 um in x, 8.0 to 32.40 um in y

With rows of one rail, as run A12's map had them, the three rows give one
rail two rows and the other one, whose bumps then lie 75 um from the die's
north and south edges: in A12 that rail, VSS, dropped 6.55% against 1.6%.
In the checkerboard each rail has a bump of its own within 50 um of every
point inside the array. The odd column count leaves the four corners to one
rail. VDD takes them: with VSS in the corners, the estimate of the whole
top below read VDD up to 0.48 points above VSS at the same position of the
map, 1.64% at the worst, and with VDD in them the worst is 1.40% on VSS.

The range covers every position that keeps each pad on the die, and the
grid must meet the limit over all of it, since the map's place against the
die is the package's. The worst position is a corner of the range: at x
8.0 um and y 32.40 um the east column lies 43.6 um from the east edge, where
the egress registers draw the most, and the south row 32 um above the
south band. That corner was found on the earlier die of 655.02 um by
139.86 um (range 8.0 to 47.02 um in x, 8.0 to 31.86 um in y). The tile pitch is not a multiple of 50 um either, so the tile's
grid is checked in all eight bump phases by a flat analysis.

Top grid
--------

The top's grid feeds the tiles' M6 supply pins from above and the top's own
cells in the zones, channels and bands through their M1 and M2 rails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width, spacing (um)
     - Pitch of one rail (um)
   * - M9, vertical
     - VDD and VSS in turn over the whole die; the top's supply pins
     - 2.0, 1.0
     - 6.0
   * - M8, horizontal
     - VDD and VSS in turn over the whole die
     - 2.0, 1.0
     - 6.0
   * - M7, vertical
     - Pairs, VSS to the west: one in the middle of each channel, the same
       pattern over the tiles, bands and zones, and one more at each zone's
       outer end, 0.5 um inside the core
     - 0.544, 0.544
     - 9.936 (an eighth of the tile pitch)
   * - M6, horizontal
     - One pair along each band, over the row nearest its middle, each
       strap centred on a rail of its net
     - 0.16, 0.11
     - one a band
   * - M3, vertical
     - Pairs halfway between the M7 pairs, in the bands over the tiles'
       width
     - 0.09, 0.054
     - 9.936
   * - M1, M2
     - Rails in the zones, channels and bands
     - 0.018
     - 0.54

pdngen packs cuts closer than the kit's deck allows, so the via arrays set a
cut pitch: 0.34 um by 0.08 um between M6 and M7, 0.114 um between M8 and
M9, and 0.078 um between M7 and M8 and on the stacks down to the rails.

M8 and M9 carry power only. Their straps are the widest that the deck
allows (2.0 um) at the spacing it wants between long wires (1.0 um), so
each rail has a third of each layer, and the mesh does not depend on where
the bumps lie: a pad covers two or three straps of each rail and lands on
those of its own. The M3 and M6 band straps bring a via within about
2.4 um of rail of every band cell, as the tile's M5 straps do inside it.
M5 is left free, since the north and south pins of both levels are on it.

The grid is sized at 1.25 times the workload's power from the sign-off
power report of run A12, 244.95 mW: the eight tiles 27.58 mW each, the
top's own cells 24.30 mW (the south band 9.11 mW, the north band 8.98, the
east zone 4.21, the west zone 1.97, the channels 0.04). At 0.7 V and 1.25
times that, the die draws 437.4 mA, a tile 49.3 mA and the top's own cells
43.4 mA. The densest parts are the bands' 10 um over tile 7's east end,
with 8.3 uA/um\ :sup:`2`, and the east zone with 5.5, against 5.4 over a
tile and 4.8 on average.

.. list-table::
   :header-rows: 1

   * - Part
     - Current
     - Model
     - Drop
   * - Bump
     - 21.9 mA on VDD, 23.0 mA on VSS
     -
     -
   * - M9 and M8 mesh
     - up to 11.5 mA in each of two M9 straps under a pad
     - 1.2 ohm a square for each rail on each layer (0.4 ohm a square, 6.0 um
       pitch, 2.0 um straps); a disc of the 5,000 um\ :sup:`2` that a bump
       serves, 39.9 um in radius, fed over the pad's 8 um radius
     - 5.1 mV (0.73%), half on each layer
   * - M7
     - 6.2 mA in each strap over a tile, at most 0.31 mA between two M8
       straps of its rail
     - 0.74 ohm/um over 6 um
     - 0.2 mV
   * - Vias M7 to M9
     - up to 2 mA a crossing (V8), 0.31 mA (V7)
     - 306 and 182 cuts, 0.021 and 0.045 ohm
     - 0.05 mV
   * - Vias M6 to M7, at the tiles
     - 0.28 mA at each of 176 crossings a rail has over a tile
     - 6 cuts, 1.4 ohm
     - 0.4 mV
   * - Band straps and rails
     - 2.2 uA per um of rail in the densest band; a BUFx12 clock buffer
       draws 61 uA
     - M1 and M2 rails in parallel, 28 ohm/um; an M3 pair 5 um from the M7
       pairs on either side, reached through up to 4.9 um of M3 (7.3 ohm/um)
       and 5 um of M6 (2.4 ohm/um)
     - 0.2 mV over the rails for their spread load and 2.6 mV at a clock
       buffer at the worst place between the pairs, against 0.8 and 4.3 mV
       with the rails alone
   * - Sum
     -
     -
     - 8.1 mV (1.16%) at a band cell, 5.7 mV (0.82%) at a tile, against
       14 mV (2.0%)

The mesh's figure holds inside the array. At its edges a bump serves more
of the die, and the static analysis of the whole top carries the rest. On
run A12's placement with this grid (run G1, a development estimate, not
sign-off) it reads 1.24% at the workload with the map centred (1.55% at
1.25 times), where sign-off's ir check on the same database read 1.16% on
VDD and 1.24% on VSS, both at tile 7; at the worst position of the map it
reads 1.40% (1.75%) on VSS at an egress clock buffer in the south band
under tile 7, 1.03% of it in the mesh.

The band straps take 9 of the 276 M3 tracks in every 9.936 um of a band,
and 10 of its 152 M6 tracks along its length.

Verification
============

A SystemVerilog reference model of one stage and of the array is the
reference for both testbenches. The tile and array testbenches compare
every output in every cycle against the model. The array's sustained run
prints ``FIGURE packets_per_cycle`` and ``FIGURE array_latency_cycles``, and
gives the activity for power. The tile's prints ``FIGURE packets_per_cycle``
and ``FIGURE tile_latency_cycles``.
