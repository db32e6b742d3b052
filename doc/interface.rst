=========
Interface
=========

This is what is seen at the ports and registers of the tile and of the
array. Times are core clock edges unless a fabric clock is named. "Sampled
at edge k" means the value present just before rising edge ``k``.

Array ports
===========

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 889 ps
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous
   * - ``fab_clk``
     - in
     - 1
     - Fabric clock, 2,000 ps, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - Fabric domain reset, active low, asynchronous
   * - ``ctx_in_valid``
     - in
     - 1
     - A packet is presented
   * - ``ctx_in_ptr``
     - in
     - 8
     - Program pointer
   * - ``ctx_in_data``
     - in
     - 512
     - Context words, word ``w`` at ``32w+31:32w``
   * - ``ctx_out_valid``
     - out
     - 1
     - A packet leaves, 45 cycles after it was presented
   * - ``ctx_out_ptr``
     - out
     - 8
     - Its pointer
   * - ``ctx_out_data``
     - out
     - 512
     - Its context words
   * - ``instr_valid``
     - in
     - 8
     - Bit ``i``: the instruction for tile ``i`` is presented
   * - ``instr_data``
     - in
     - 2048
     - Tile ``i``'s instruction at ``256i+255:256i``
   * - ``eng_req_valid``
     - out
     - 8
     - Bit ``i``: tile ``i`` requests a lookup
   * - ``eng_req_key``
     - out
     - 1024
     - Tile ``i``'s key at ``128i+127:128i``
   * - ``eng_rsp_valid``
     - in
     - 8
     - Bit ``i``: the response to tile ``i``'s request is valid
   * - ``eng_rsp_data``
     - in
     - 512
     - The response to tile ``i``'s request at ``64i+63:64i``
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type; NONSEQ and SEQ are treated alike
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size; only a word (``3'b010``) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready, from the interconnect
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 17
     - Chain inputs; 0 to 15 core, 16 fabric
   * - ``scan_out``
     - out
     - 17
     - Chain outputs

All ``ctx_``, ``instr_`` and ``eng_`` ports are on ``core_clk``, and all
``ahb_`` ports on ``fab_clk``. Instruction bits of ALU slots at or above
``ALU_SLOTS`` and bits 255 to 191 of each instruction are reserved and
unread.

Tile ports
==========

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``core_clk``
   * - ``ctx_in_valid``, ``ctx_in_ptr``, ``ctx_in_data``
     - in
     - 1, 8, 512
     - Context from the previous stage
   * - ``ctx_in_tag``
     - in
     - 10
     - The previous stage's response tag
   * - ``instr_valid``, ``instr_data``
     - in
     - 1, 256
     - Instruction, one cycle ahead of its packet
   * - ``cfg_we``
     - in
     - 1
     - Configuration write to this tile
   * - ``cfg_addr``
     - in
     - 6
     - Word address within the tile
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``eng_req_valid``, ``eng_req_key``
     - out
     - 1, 128
     - Lookup request
   * - ``eng_rsp_valid``, ``eng_rsp_data``
     - in
     - 1, 64
     - Response to the previous stage's request
   * - ``ctx_out_valid``, ``ctx_out_ptr``, ``ctx_out_data``
     - out
     - 1, 8, 512
     - Context to the next stage
   * - ``ctx_out_tag``
     - out
     - 10
     - This stage's response tag
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains

The tag is ``{hi_en, hi_word[3:0], lo_en, lo_word[3:0]}``: bits 3:0 give the
word for response bits 31:0, bit 4 enables it, bits 8:5 give the word for
response bits 63:32, and bit 9 enables it.

Tile timing
-----------

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Instruction sampled
     - ``k-1``
   * - Packet sampled at ``ctx_in_``
     - ``k``
   * - ``eng_req_valid`` and ``eng_req_key`` change
     - after ``k+1``
   * - Response to the previous stage sampled at ``eng_rsp_``
     - ``k+3``
   * - ``ctx_out_`` changes
     - after ``k+4``

``eng_req_valid`` and ``ctx_out_valid`` are registers loaded at every edge.
``eng_req_key`` and the data, pointer and tag of ``ctx_out_`` are loaded only
with a valid request or packet, and otherwise hold their last value.
``eng_rsp_data`` is captured at edge ``k+3`` only when ``eng_rsp_valid`` is
1; a response with the valid bit at 0 merges nothing.

A configuration write is applied at the edge after ``cfg_we`` is sampled
high. Writes to word addresses 40 to 63 are ignored.

Array timing
------------

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Packet sampled at ``ctx_in_``
     - ``k``
   * - Instruction for tile ``i`` sampled at ``instr_``
     - ``k+5i-1``
   * - ``eng_req_[i]`` changes
     - after ``k+5i+3``
   * - ``eng_rsp_[i]`` sampled
     - ``k+5i+8``
   * - ``ctx_out_`` changes
     - after ``k+44``

Tile 0 merges no response, and tile 7's response is merged by the egress.

Configuration registers
=======================

The AHB slave decodes ``ahb_haddr[11:0]``:

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Contents
   * - ``0x000 + 0x100*t + 8*e``
     - write
     - Tile ``t`` (0 to 7), branch entry ``e`` (0 to 15), match word
   * - ``0x004 + 0x100*t + 8*e``
     - write
     - Tile ``t``, entry ``e``, action word
   * - ``0x080 + 0x100*t + 4*n``
     - write
     - Tile ``t``, constant ``n`` (0 to 7)
   * - ``0x800``
     - read
     - Status

Table and constant words are write-only and read as zero. The word address
sent to the tile is ``haddr[7:2]``.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Name
     - Meaning
   * - 0
     - ``core_reset``
     - The synchronized core reset flag is set
   * - 1
     - ``write_pending``
     - A tile write is in the handshake, from its data phase until the
       handshake is idle again
   * - 31:2
     -
     - Read as zero

Transfers
---------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are sampled high. IDLE and BUSY get a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Transfer
     - Response
   * - Size other than a word, or ``haddr[1:0]`` not zero
     - ERROR
   * - Address not in the map (tile word 40 to 63, or ``0x804`` and above)
     - ERROR
   * - Write to the status register
     - ERROR
   * - Read of the status register
     - OKAY, no wait state
   * - Read of a tile word while the core reset flag is 0
     - OKAY, no wait state, data zero
   * - Any tile access while the core reset flag is 1
     - ERROR, and no request is raised
   * - Write to a tile word
     - Wait states, then OKAY once the write has reached its tile; ERROR if
       the core reset flag is set before the acknowledge is seen

An ERROR takes two cycles, the first with HREADYOUT low and both with HRESP
high. ``ahb_hrdata`` is zero except in the data phase of a status read.

A tile write captures ``ahb_hwdata`` at the end of the first data phase
cycle. The request is raised once the handshake is idle, so a write that
follows another waits for the earlier one's return to zero. Without a
reset, HREADYOUT stays low for at most 20 ``fab_clk`` cycles in one write,
including the wait for an earlier write.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two committed results target one word
     - The later one in merge order wins (ALU slots in order, then
       shift-mask unit 0, then 1)
   * - A committed result and a response half target one word
     - The response half wins
   * - Both response halves target one word
     - The high half wins
   * - A response is valid but the tag enables neither half
     - Nothing is merged
   * - A tag enables a half but the response is not valid
     - That half is not merged
   * - A configuration write and a packet use the same entry or constant
     - At the tile, exactly as the edge rule in the tile timing. At the
       array, the write reaches the tile at a time that the pins do not
       show, and every packet uses either the whole old or the whole new
       entry or constant
   * - A match word write, then an action word write to another entry
     - The action word alone is written; the staged match stays staged
   * - Two match word writes, then an action word write to the second
       entry
     - The second match word and the action commit; the first match is
       lost
   * - A tile write while an earlier write is still in the handshake
     - Wait states until the handshake is idle, then as a single write
   * - A core reset while a write waits on the handshake
     - ERROR, the request is dropped; the write may have reached its tile
       before the reset, is never made after it, and the tables are cleared
       by the reset either way
   * - A tile access around a core reset
     - ERROR if taken from the third ``fab_clk`` edge after ``core_rst_n``
       falls to the fourth after it rises (edges ``s+2`` to ``b+3`` in the
       specification's core reset, one edge later where a synchronizer
       misses its first edge). After a pulse that ends before the next
       ``fab_clk`` edge, accesses at the first two edges after it are
       answered normally
   * - A fabric reset while a write is in the handshake
     - The bus transfer is abandoned; the write is made whole at its tile
       or not at all
   * - An access in the first cycle after a fabric reset
     - HREADYOUT is low until the slave can capture an address, so the
       access is taken at the first edge at which the slave is out of
       reset
   * - A packet in the first cycle after a core reset
     - Dropped if presented at edge ``a+2``, taken with its instruction if
       presented at ``a+3`` (edges as in the specification's core reset)
   * - An instruction with its packet not valid
     - Ignored; no engine request is made
