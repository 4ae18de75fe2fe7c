Staffa-TNR specification
========================

Staffa-TNR is the temporal noise reduction engine of the camera SoC. It filters 10-bit 4:2:0 video one plane per
pass, in blocks of 16x16 samples. Each current sample is blended toward a motion-aligned, smoothed reference sample
by a weight that the local 3x3 sum of absolute differences (SAD) selects. The reference picture is held in memory in
compressed 8x8 tiles, which the engine fetches over an AXI4 read port, decodes and caches.

The block is one flat level, ``tnr``, implemented in ASAP7 and closed at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). Ports and registers are given in the Staffa-TNR interface specification. This document gives the function,
the pipeline, the rates and budgets, and the floorplan and clocking.

Function
--------

Pass
~~~~

A pass is configured over the register port and started by writing ``CTRL.START``. It covers a rectangle of blocks
of one plane, ``RECT_W`` x ``RECT_H`` blocks whose first block is at (``RECT_X``, ``RECT_Y``), in raster order.
The picture that the reference samples are clamped to is ``PIC_W`` x ``PIC_H`` blocks, that is ``16 PIC_W`` by
``16 PIC_H`` samples. The rectangle must lie inside the picture, and software keeps it there.

For each block, in order, the engine takes one motion vector on the ``mv_`` link and 81 beats of current samples on
the ``cur_`` stream, and gives 64 beats of filtered samples on the ``out_`` stream. Vectors and current beats are
accepted only while the pass is busy and only for blocks of the pass.

Block input
~~~~~~~~~~~

A vector has two 7-bit two's-complement components, ``mv_x`` and ``mv_y``, from -64 to +63. In a luma pass
(``MODE.CHROMA`` = 0) the vector is used as given. In a chroma pass it is the luma vector and is halved, rounded
toward zero, so -63 gives -31 and -64 gives -32.

The current block is 18x18 samples: the 16x16 block with a border of one sample. It arrives in raster order, row 0
of the border first, four samples a beat, so sample ``n`` (0 to 323) is in beat ``n / 4`` at bits
``16 (n mod 4) + 9`` down to ``16 (n mod 4)``. The upper six bits of each 16-bit field are ignored. Current sample
``C(i, j)``, for row ``i`` and column ``j`` from 0 to 17, is sample ``18 i + j``. Block sample (r, c) is ``C(r+1, c+1)``.

Beats of a block are counted from 1 for framing, so beat ``k`` holds samples ``4k - 4`` to ``4k - 1``.
``cur_tlast`` must be set on beat 81 of each block, and framing is checked against it:

* If ``cur_tlast`` comes with beat ``k`` before beat 81, the block ends there. Its samples from ``4k`` onward take the
  value of the last sample of beat ``k`` (bits 57 to 48), and ``STATUS.FRAME_ERR`` is set.
* If beat 81 arrives without ``cur_tlast``, the block ends with beat 81 and ``STATUS.FRAME_ERR`` is set. The stream
  is then out of step until a ``cur_tlast`` arrives. Beats are still taken in blocks of 81, so a block whose own
  ``cur_tlast`` was lost is received whole. A ``cur_tlast`` before beat 81 of a block while out of step marks the
  tail of an overlong block instead: the beats of that block are discarded, ``STATUS.FRAME_ERR`` is set, and the next
  beat starts the same block again. A block that ends with ``cur_tlast`` on beat 81 ends the out-of-step state.

Beats after the last block of a pass are never taken. Because blocks are counted in beats, one framing error never
shifts later blocks. A lost ``cur_tlast`` costs nothing, and an overrun of fewer than 81 beats is dropped. An overrun
of 81 beats or more takes a block position for each whole 81, because the source has sent that much more data. A
short block after a lost ``cur_tlast`` is discarded as the tail of an overlong block, which shifts later blocks by
one, so after ``FRAME_ERR`` software must bring the current source to a block boundary before the next pass.

Reference tiles
~~~~~~~~~~~~~~~

The reference plane is stored as tiles of 8x8 samples. Tile (``tx``, ``ty``) holds samples ``8 tx`` to ``8 tx + 7``
of rows ``8 ty`` to ``8 ty + 7``, and lies in a slot of 128 bytes at byte address

    ``REF_BASE + (ty * REF_STRIDE + tx) * 128``

The address is computed modulo 2^40. ``REF_BASE`` is a multiple of 128 and ``REF_STRIDE`` counts tiles. A slot is read as one burst of four 32-byte beats.
Byte ``b`` of the slot is in beat ``b / 32`` at ``rdata`` bits ``8 (b mod 32) + 7`` down to ``8 (b mod 32)``.

The slot is read as 256 nibbles. Nibble ``n`` is bits ``4 (n mod 2) + 3`` down to ``4 (n mod 2)`` of byte ``n / 2``,
so nibble ``n`` is slot bits ``4n + 3`` down to ``4n``, and the slot is a 1024-bit little-endian string. Nibbles at
``n`` >= 256 read as zero.

A tile is coded as:

* a 12-bit header in nibbles 0 to 2 (nibble 0 least significant). Its bits 9 to 0 are the header sample ``h``, and
  bits 11 and 10 are ignored;
* sixteen groups, starting at nibble 3. A group at nibble ``p`` holds a width ``w`` in nibble ``p`` and four
  residuals of ``w`` bits each, packed from slot bit ``4 (p + 1)`` upward, residual 0 in the lowest bits. A residual
  is a ``w``-bit two's-complement number, and a width of 0 gives four zero residuals. The next group starts at
  nibble ``p + 1 + w``.

Group ``g`` holds residuals ``e(r, c)`` of row ``r = g / 2`` and columns ``c = 4 (g mod 2)`` to ``4 (g mod 2) + 3``.
Samples are reconstructed modulo 1024:

* row 0: ``t(0, c) = (h + e(0, c)) mod 1024``, for every column;
* rows 1 to 7: ``t(r, c) = (t(r - 1, c) + e(r, c)) mod 1024``.

A width above 11 sets ``STATUS.WIDTH_ERR``. A group that reads past nibble 255 (``p + 1 + w`` > 256 for any group)
sets ``STATUS.OVERRUN_ERR``. A burst with an error response (``rresp`` other than OKAY on any beat) sets
``STATUS.AXI_ERR``, and its data is used as received. In each of these cases the tile is still decoded by the rules
above, so the result is defined for every slot content.

The largest legal tile (every width 11) takes 3 + 16 x 12 = 195 nibbles.

Reference sample and footprint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the block at sample position (``X = 16 bx``, ``Y = 16 by``) and the vector (``vx``, ``vy``) after halving, the
reference sample aligned with current sample ``C(i, j)`` is

    ``R(i, j) = ref(clampy(Y - 1 + i + vy), clampx(X - 1 + j + vx))``

where ``clampx`` limits to 0 and ``16 PIC_W - 1``, ``clampy`` to 0 and ``16 PIC_H - 1``, and ``ref(y, x)`` is
sample ``(y mod 8, x mod 8)`` of tile ``(x / 8, y / 8)``. Samples outside the picture so repeat the nearest edge
sample.

The footprint of a block is the set of tiles that its 18x18 reference samples lie in: tile columns
``clampx(X - 1 + vx) / 8`` to ``clampx(X + 16 + vx) / 8`` and tile rows ``clampy(Y - 1 + vy) / 8`` to
``clampy(Y + 16 + vy) / 8``. It is at most 4x4 tiles. Only footprint tiles are fetched.

Filter
~~~~~~

For block sample (r, c), with ``i`` and ``j`` of the 3x3 neighbourhood from ``r`` to ``r + 2`` and ``c`` to
``c + 2``:

* ``SAD = sum |C(i, j) - R(i, j)|`` over the nine positions (0 to 9207);
* ``g = WEIGHT[min(SAD >> MODE.K, 15)]``, from 0 to 64;
* ``s = (sum a(i - r) a(j - c) R(i, j) + 8) >> 4``, with ``a = (1, 2, 1)``, the 1-2-1 smoothed reference
  rounded to 10 bits;
* with ``x = C(r + 1, c + 1)``, ``out = clamp(x + floor((g (s - x) + 32) / 64), 0, 1023)``.

Because ``g`` is at most 64, the result lies between ``x`` and ``s``, so the clamp never acts.

Output
~~~~~~

Each block gives 64 beats in raster order. Beat ``m`` holds row ``m / 4``, columns ``4 (m mod 4)`` to
``4 (m mod 4) + 3``, sample ``q`` of the beat at bits ``16 q + 9`` down to ``16 q``, with the upper six bits of each
field zero. ``out_tlast`` is set on beat 63 of every block.

Pass end, abort and status
~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.BUSY`` is set when a pass starts. The pass ends when the last output beat of its last block has been
accepted and every read burst has ended; then ``BUSY`` clears and ``STATUS.DONE`` is set. ``BUSY`` clears at the
first rising ``core_clk`` edge after the transfer of that output beat, or at the third after the transfer of the last
burst's ``rlast`` beat if that is later. An ``ABORT`` performed before that edge ends the pass with ``ABORTED``
instead, even after the last output beat; from that edge on it has no effect. A ``START`` or a configuration write
performed at or before that edge is dropped and sets ``WRITE_DROPPED``; one performed after it is taken.

Writing ``CTRL.ABORT`` while busy ends the pass early. The engine stops taking vectors and current beats (one more
of each can be taken at the first rising ``core_clk`` edge after the access edge of the ``ABORT``, because both ready
signals are registered), and no read request or output beat is first offered after that edge. It stops issuing
reads, discards blocks in flight and output not yet on the port, and completes only what a protocol
requires. A beat already presented on ``out_`` stays unchanged until it is accepted, and every outstanding read burst
is received and dropped, so no ARID is issued again while a burst on it is open. An error response on a dropped
burst still sets ``AXI_ERR``. A tile that a decoder took at or before the access edge of the ``ABORT`` is still
decoded and can set ``WIDTH_ERR`` or ``OVERRUN_ERR``. Other tiles of dropped bursts are not decoded. ``BUSY`` then
clears within 64 ``core_clk`` cycles of the latest of the ``ABORT``'s access edge, the ``rlast`` of the last
outstanding burst and the acceptance of the beat on the port, and ``STATUS.ABORTED`` is set instead of ``DONE``.

The output of an aborted pass ends with the beat that was on the port, and ``out_tlast`` is set on it only if it is
beat 63 of its block. The sink therefore learns of the abort from ``STATUS.ABORTED`` or ``cfg_irq``, not from the
stream. Vectors and current beats that were not taken stay with their sources, and the beats of a partly received
block are discarded. Before the next ``CTRL.START``, software must bring both sources to a block boundary, for
example by resetting the channels that feed them. The next pass takes the next current beat as beat 1 of its first
block and the next vector as its first vector.

Sticky status bits stay set until software clears them (write 1 to clear). ``cfg_irq`` is high while any sticky bit
is set whose ``IRQ_ENABLE`` bit is set, and follows a change of ``STATUS`` or ``IRQ_ENABLE`` within four ``cfg_clk``
periods. Every sticky bit of a pass is set before its ``BUSY`` clears.

Configuration registers other than ``CTRL``, ``STATUS`` and ``IRQ_ENABLE`` are written only while the engine is idle.
A write to any of them while busy is dropped and sets ``STATUS.WRITE_DROPPED``; so is a write of ``CTRL.START`` while
busy. Abort, status clear and interrupt enable are always accepted, so software can always end a pass. A weight
is taken from bits 6 to 0 of the write data, and a value above 64 is stored as 64.

A pass starts with every cached tile invalid, so a pass never uses tiles of an earlier pass.

Reference model
~~~~~~~~~~~~~~~

The Python reference model in ``model/`` computes, from a pass's registers, vectors, current stream and memory
image, the exact output stream and the sticky status bits. It follows this section line by line and is the
testbench's source of expected results.

Pipeline
--------

Units and instances
~~~~~~~~~~~~~~~~~~~

Every unit is a module of its own under ``rtl/``, instantiated once in ``tnr`` unless stated.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_core_rst``, ``u_cfg_rst``
     - ``tnr_reset_sync``
     - reset synchronizers; in ``scan_mode`` the output is taken from the pin
   * - ``u_cfg_port``
     - ``tnr_cfg_port``
     - four-phase register port on ``cfg_clk`` and its crossing into ``core_clk``
   * - ``u_regs``
     - ``tnr_regs``
     - register file, pass control, busy and sticky status
   * - ``u_cur_in``
     - ``tnr_cur_in``
     - current stream port with skid buffer, framing, row packing, current buffer ``u_cur_buf``
   * - ``u_sched``
     - ``tnr_sched``
     - vector port with skid buffer, chroma halving, footprint, admission, block table, retirement
   * - ``u_tags``
     - ``tnr_tags``
     - 32 sets x 4 ways: tag, valid, ready, pin count, pseudo-LRU
   * - ``u_fetch``
     - ``tnr_fetch``
     - AXI read port with its request stage, 16 staging slots, staging buffer ``u_stage_buf``, decoder hand-off
   * - ``u_dec0``, ``u_dec1``
     - ``tnr_decoder``
     - tile decoders; decoder ``d`` serves tiles with ``tx[0] = d``
   * - ``u_wcache``
     - ``tnr_wcache``
     - banks ``u_bank[0..7]``, per-bank write queues, aligner
   * - ``u_window``
     - ``tnr_window``
     - 3-row reference and current windows, lane step issue with output credit
   * - ``u_lane[0..LANES-1]``
     - ``tnr_lane``
     - 3x3 SAD, weight lookup, 1-2-1 smoothing, blend, clamp
   * - ``u_out``
     - ``tnr_out``
     - output FIFO, stream port and its output stage

The wrappers ``tnr_sram_64x256``, ``tnr_sram_256x64``, ``tnr_clock_gate``, ``tnr_sync`` and ``tnr_reset_sync`` hold
the macros, the ICG cells and the synchronizer flops. A wrapper's macro or cell instance is named ``u_macro``,
``u_icg`` or ``stage_q``.

Every group of four or more registers that share an enable is clocked through ``tnr_clock_gate``, whose test enable
is ``scan_en`` and which is forced open while its domain's synchronized reset is asserted, with one exception given
under Clocks, resets and test. A group of one to three registers keeps its enable as a hold multiplexer, because a
gate of its own would cost about as much as the multiplexers it saves. A group is found in the RTL as Yosys reads
it after ``proc``, ``opt`` and memory mapping: registers whose enable is the same net, or whose input returns to
their own output through the same multiplexer conditions. ``make clock-report`` lists every group without a gate,
with its width and reason, and fails on one of four bits or more. Datapath registers use the synchronous
reset of their domain (``core_rst`` or ``cfg_rst``, active high, from the reset synchronizers). Wide data registers
that no control decision reads before they are written have no reset.

Pass control
~~~~~~~~~~~~

``tnr_regs`` drives these core-domain signals to every unit:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``pass_start``
     - one-cycle pulse when a pass starts; units clear their pass state and the tags are invalidated
   * - ``pass_abort``
     - one-cycle pulse when an abort is accepted while busy
   * - ``pass_busy``
     - level, from ``pass_start`` until the pass ends
   * - ``pass_draining``
     - level, from ``pass_abort`` until ``BUSY`` clears
   * - ``cfg_*``
     - register fields: ``pic_w``, ``pic_h``, ``rect_x``, ``rect_y``, ``rect_w``, ``rect_h`` (9 bits each),
       ``ref_base[39:7]``, ``ref_stride[10:0]``, ``chroma``, ``sad_shift[3:0]``, ``weight[16][6:0]``

Units report to ``tnr_regs``: ``frame_error`` (``tnr_cur_in``), ``width_error`` and ``overrun_error`` (each decoder),
``axi_error`` (``tnr_fetch``), all one-cycle pulses; ``block_done`` (``tnr_out``, pulse when the last beat of a
block is accepted on ``out_``); ``fetch_idle`` (``tnr_fetch``, no read outstanding and every decoder idle) and
``out_idle`` (``tnr_out``, no beat held on the port). ``tnr_regs`` counts ``block_done`` against
``RECT_W x RECT_H``, and ends a pass, after the last block or after an abort, only once ``fetch_idle`` and
``out_idle`` are high.

Decoder interface
~~~~~~~~~~~~~~~~~

``tnr_fetch`` hands a tile to decoder ``tx[0]`` once its beat 0 is written, or with beat 0 itself when the beat is
at the port register. ``tile_ready`` means that the decoder's waiting register is empty, so a tile can be handed
over while the previous one is still decoding. A bypassed beat 0 goes straight into the window only when the
decoder is idle or its last group advances in that cycle; otherwise the decoder reads it back from the staging
buffer, so beat 0 is always written there too. All signals are core domain; "registered" means driven straight from a
flop.

.. list-table::
   :header-rows: 1

   * - signal
     - direction (decoder)
     - meaning
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - hand-off; ``tile_ready`` is registered
   * - ``tile_slot[3:0]``, ``tile_set[4:0]``, ``tile_way[1:0]``
     - in
     - staging slot, tag set ``{ty[1:0], tx[2:0]}`` and way of the tile
   * - ``tile_bypass``, ``tile_beat0[255:0]``
     - in
     - beat 0 comes with the hand-off
   * - ``written[63:0]``
     - in
     - registered written bits of every slot, bit ``4 slot + beat``
   * - ``stage_rd_req``, ``stage_rd_addr[5:0]``
     - out
     - staging read ``{slot, beat}``
   * - ``stage_rd_grant``
     - in
     - the read is taken this cycle; data follows in the next cycle
   * - ``stage_rd_data[255:0]``
     - in
     - staging read data, the cycle after a grant
   * - ``slot_release``, ``slot_release_id[3:0]``
     - out
     - the decoder has read every word it needs of the slot
   * - ``wr_valid``, ``wr_bank[2:0]``, ``wr_addr[7:0]``, ``wr_data[39:0]``
     - out
     - one window-cache word
   * - ``wr_stall``
     - in
     - registered: a queue of this decoder's banks may not take a word this cycle
   * - ``width_error``, ``overrun_error``
     - out
     - pulses, once for each tile that has the error
   * - ``idle``
     - out
     - registered: no tile held or waiting and no word left in the pipeline

The decoder counts nibbles with its pointer register ``pointer_q``. The loop reads the width at the pointer from a
two-word window and adds ``1 + w`` in one cycle. Its stall input is computed from registered state only.

Window cache
~~~~~~~~~~~~

Eight banks of 256 words of four samples (sample ``q`` at bits ``10 q + 9`` to ``10 q``; bits 63 to 40 are
written zero). Tile (``tx``, ``ty``) in way ``v`` is held in banks ``2 tx[1:0]`` (columns 0 to 3) and
``2 tx[1:0] + 1`` (columns 4 to 7), row ``r`` at address ``{ty[1:0], tx[2], v, r}``. The tag set of a tile is
``{ty[1:0], tx[2:0]}``. Any 18 consecutive samples of a picture row lie in six consecutive banks, so a reference
row is read in one access.

A tile is ready when both of its halves have their row 7 written to the banks. Each bank has a write queue; a read
has priority over queued writes.

Aligner read, from ``tnr_window`` to ``tnr_wcache``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction (window cache)
     - meaning
   * - ``ref_rd_valid``
     - in
     - read one reference row; always accepted
   * - ``ref_rd_y[12:0]``
     - in
     - picture row, already clamped
   * - ``ref_rd_x[13:0]``
     - in
     - signed column of the first of 18 samples, before clamping
   * - ``ref_rd_tx0[9:0]``, ``ref_rd_ways[7:0]``
     - in
     - first tile column of the footprint and the ways of footprint columns 0 to 3 in this tile row
   * - ``ref_row_valid``, ``ref_row[179:0]``
     - out
     - the 18 samples, edge-replicated, sample ``j`` at bits ``10 j + 9`` to ``10 j``, a fixed number of cycles
       after the read

Within the fill path, the scheduler, tags, fetch and window cache are joined as follows.

.. list-table::
   :header-rows: 1

   * - link
     - signals
     - meaning
   * - scheduler to tags
     - ``lookup_valid``, ``lookup_tx``, ``lookup_ty``; back ``reply_valid``, ``reply_stall``, ``reply_way``
     - one footprint tile a cycle; the reply is registered, and a stalled tile is sent again
   * - scheduler to tags
     - ``unpin_valid``, ``unpin_sets[32]``, ``unpin_ways[32]``; back ``line_ready[32][4]``
     - a retiring block unpins all its ways in one cycle
   * - tags to fetch
     - ``fill_valid``, ``fill_slot``, ``fill_set``, ``fill_way``, ``fill_tx``, ``fill_ty``; back ``slot_free[16]``
     - a miss with its staging slot; a slot returns once its decoder is done and all four beats are written
   * - window cache to tags
     - ``half_done[8]``, ``half_set``, ``half_way``
     - one for each bank, raised when a row 7 word is written

The aligner takes ``ref_rd_x`` as negative only when bits 13 to 7 are all set. The column ranges from -65 to 8222
for the widest picture (``PIC_W`` = 511), so any other value is read as unsigned.

Block interface
~~~~~~~~~~~~~~~

``tnr_sched`` keeps up to four blocks in flight in a ring of block slots and offers them to ``tnr_window`` in order.

.. list-table::
   :header-rows: 1

   * - signal
     - direction (window)
     - meaning
   * - ``blk_valid``
     - in
     - the oldest block not yet taken by the window has every footprint tile ready
   * - ``blk_take``
     - out
     - the window starts that block
   * - ``blk_x[8:0]``, ``blk_y[8:0]``
     - in
     - block position in blocks
   * - ``blk_vx[6:0]``, ``blk_vy[6:0]``
     - in
     - vector after halving
   * - ``blk_tx0[9:0]``, ``blk_ty0[9:0]``, ``blk_ways[31:0]``
     - in
     - first footprint tile column and row, and the way of footprint tile (row ``a``, column ``b``) at bits
       ``2 (4a + b) + 1`` to ``2 (4a + b)``
   * - ``blk_retire``
     - out
     - pulse when every reference and current row of the oldest block has been read; unpins its tiles and frees
       its block slot and current buffer slot

Current buffer interface, from ``tnr_window`` to ``tnr_cur_in``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction (window)
     - meaning
   * - ``cur_avail``
     - in
     - the current samples of the oldest unretired block are complete in the buffer
   * - ``cur_rd_req``, ``cur_rd_row[4:0]``
     - out
     - read row 0 to 17 of the oldest unretired block
   * - ``cur_rd_grant``
     - in
     - the read is taken this cycle; a buffer write wins the port
   * - ``cur_rd_data[179:0]``
     - in
     - the row, sample ``j`` at bits ``10 j + 9`` to ``10 j``, the cycle after a grant

Block ``n`` of a pass uses current buffer slot ``n mod 3`` at words ``18 slot`` to ``18 slot + 17``.
``tnr_cur_in`` accepts beats of block ``n`` only while block ``n - 3`` has retired.

Lanes and output
~~~~~~~~~~~~~~~~

A lane step covers ``LANES`` consecutive samples of one block row, so a block takes ``256 / LANES`` steps. The
window issues a step when its rows are loaded and the output FIFO has credit for every beat already in the lanes.
Each ``tnr_lane`` takes its 3x3 current and reference neighbourhoods, the weight table and ``sad_shift``, and gives
its result a fixed number of cycles later. ``tnr_out`` packs four lane results a beat into the output FIFO, which
holds 32 beats.

``LANES`` is 4, the smallest value that meets the rate, since a block takes 64 lane steps in 81 cycles. The first
synthesis (run trial-1) gave 67,333 cells at 4 lanes, each lane about 2,600 cells, so 8 lanes would give about
78,000 (see Size).

Port stages
~~~~~~~~~~~

The read request port of ``tnr_fetch`` and the output stream port of ``tnr_out`` each end in a stage of two entries
at the pins: the port register, which drives the pins, and a spare entry. The request queue (one entry for each
staging slot) and the output FIFO pop into the stage only while the spare entry is empty, which is a registered
condition, so no pop waits on the ready. A popped request or beat goes into the port register when that register is
empty or is accepted in the same cycle, and into the spare entry otherwise. An accepted port register takes the
spare entry's content if there is one, and the next pop if not. With the ready high the stage adds no cycle, and
transfers go at one a cycle.

The ready reaches only the stage. It selects the hold multiplexer of the port register and the next values of the
stage's valid flags, and in ``tnr_out`` also the ``block_done`` pulse. The spare entry, the queue and FIFO pointers,
the burst flags and the output credits are loaded from registered state alone.

.. list-table::
   :header-rows: 1

   * - ready
     - registers loaded by the ready
     - bits
   * - ``axi_arready``
     - ``ar_valid_q``, ``spare_valid_q``, ``ar_address_q``, ``ar_id_q``
     - 39
   * - ``out_tready``
     - ``valid_q``, ``spare_valid_q``, ``last_q``, ``data_q``, ``done_q``
     - 44

A request counts as outstanding from the cycle in which it enters the stage, so ``fetch_idle`` stays low while the
stage holds one. At an abort the port register keeps what it presents until it is accepted. A request or beat in the
spare entry has never been on the port, so it is never offered and clears when the port register is accepted, and
the burst of such a request is closed at the abort.

Rates and budgets
-----------------

Sustained rate
~~~~~~~~~~~~~~

The current stream sets the rate. A block needs 81 current beats, so the engine cannot exceed 256 / 81 = 3.16
samples a cycle, and the required 3.0 leaves about 5%. A 1,920 x 16 luma stripe is 120 blocks and 30,720 samples,
so it must finish in at most 10,240 cycles, counted from the first accepted input transfer to the last accepted
output beat. At 81 cycles a block the stripe takes 9,720 cycles in steady state, which leaves about 520 cycles for
the first block's fetch and decode and the last block's filtering. Apart from the cases that the interface specification
lists, ``cur_tready`` falls only while the current buffer holds three blocks, and a current buffer write always wins its port, so the stream is never slowed by the
window's reads.

Tile traffic
~~~~~~~~~~~~

In a horizontal pan with a vertical vector of 0, the 18 reference rows of a block row at ``Y = 16 by`` span rows
``16 by - 1`` to ``16 by + 16``, which is four tile rows. Each block moves 16 samples, two tile columns, so it needs
eight new tiles: 32 AXI beats, and four tiles for each decoder at 16 cycles, 64 of the 81 cycles. The staging
buffer's single port then carries 32 writes and 24 to 32 reads in 81 cycles, with decoder reads winning the port
except over a skid buffer beat in the cycle after a read, and ``axi_rready`` falling one cycle ahead through the R
skid buffer.

Blocks in flight
~~~~~~~~~~~~~~~~

The read latency ``L`` counts cycles from the AR transfer to the transfer of the burst's first R beat. The loop from
a block's admission to its retirement takes about 3 cycles to the first request, the read latency ``L``, 4 beats, 64 decoder cycles, 6 cycles of reconstruction and bank write, and about 68 cycles of window fill and
lane steps at ``LANES`` = 4, so 145 + ``L`` cycles. With four blocks in flight, one more than the current buffer
holds, the loop must stay within 4 x 81 = 324 cycles, so ``L`` may reach about 179 cycles.

The 16 staging slots bind sooner. A slot is held from the read request to the decoder's release: the read latency,
four beats, the wait for the decoder, which serves four tiles a block in turn (24 cycles on average), and 16 cycles
of decoding, so about ``L + 52`` cycles. Eight tiles every 81 cycles occupy ``8 (L + 52) / 81`` slots, which must
stay within 16, so the read latency tolerated at full rate is ``L`` <= 110 cycles. The bench runs the stripe at 80
and at 110 cycles.

Decoder latency
~~~~~~~~~~~~~~~

From the first read beat at the port (cycle 0) to the last tile row written to the window cache, without
contention, at most 26 cycles are allowed.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 1
     - port register, staging write, beat 0 into the decoder window
   * - 2 to 17
     - 16 groups, one a cycle
   * - 18 to 19
     - residual extraction and reconstruction
   * - 20 to 21
     - write queue and bank write

Beat 0 passes from the port register into an idle decoder's window, and is written to the staging buffer in the
same cycle or later from the skid buffer.
Later words are read from the staging buffer when the pointer nears them, and the pointer loop stalls on the
registered written bit of the next word, so a gap on ``rvalid`` or an interleaved ID never lets the decoder read a
word that is not yet written.

Tiles in flight
~~~~~~~~~~~~~~~

A footprint of at most 4x4 tiles has four consecutive values of ``ty[1:0]`` and ``tx[2:0]``, so its tiles lie in
sixteen different sets. Four blocks in flight therefore pin at most four ways of any set, and a block being
admitted meets at most three ways pinned by the others, so it always finds a way to fill and fetch cannot deadlock.

Timing budget at SS
~~~~~~~~~~~~~~~~~~~

A scan flop (SDFH) at SS costs about 100 to 115 ps: clock to output 73 to 90 ps and setup 19 to 28 ps. With 30 ps
of setup uncertainty, about 25 ps of skew and 5% OCV derates, a general path has about 790 ps for logic. The pointer
loop is launched and captured by the same flops, so it has no skew and gets about 820 ps. SRAM outputs take 218 ps
in the macros' typical view, 252 ps with the 10% derate for a typical-only view and the 5% OCV derate, and are
registered before wide logic.

Size
----

The block synthesizes to 66,764 cells, of which 14,933 are flops and 372 are clock gates (flat synthesis by the
flow at commit 1b4c4a4). That is its planned size. The figure of about 50,000 cells in the requirements was an
estimate made before synthesis, and the specification's limit of 100,000 cells is a ceiling at twice it, because
synthesis settings alone move a count by half. Scan, the clock tree and timing repair add about a tenth (74,258
cells in the final block of run backend-6, fill and taps aside).

The count by unit comes from ``make synth-units`` at the same commit, a synthesis that keeps the units apart, so
optimization stops at their boundaries and the total is 12% above the flat count.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_tags``
     - 13,272
   * - ``u_fetch``
     - 7,750
   * - ``u_dec0``, ``u_dec1``
     - 6,556, 6,283
   * - ``u_window``
     - 6,101
   * - ``u_wcache``
     - 5,819
   * - ``u_sched``
     - 5,362
   * - ``u_out``
     - 3,948
   * - ``u_lane[0..3]``
     - 3,002 each
   * - ``u_cur_in``
     - 2,765
   * - ``u_regs``
     - 1,057
   * - ``u_cfg_port``
     - 236
   * - ``u_cfg_rst``, ``u_core_rst``
     - 7 each
   * - ``tnr`` outside the units
     - 3,453
   * - total, the ten macros included
     - 74,624

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_cur_in.u_cur_buf``
     - fakeram7_64x256
     - 33.25 x 46.80
     - current buffer, 3 blocks x 18 rows of 18 samples (180 of 256 bits used)
   * - ``u_fetch.u_stage_buf``
     - fakeram7_64x256
     - 33.25 x 46.80
     - staging buffer, 16 slots x 4 beats
   * - ``u_wcache.g_bank[0..7].u_bank``
     - fakeram_256x64
     - 16.72 x 42.00
     - window cache, 128 tiles x 16 words of 4 samples (40 of 64 bits used)

All are single-port with a registered read. They have pins on the left edge on M4 and one typical timing view, so
their timing carries a 10% derate. Unused data bits are written zero. The macros take 8,730 um2.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as it is high, sized for 53% utilization (standard cells and macros
over the core area) at floorplan. The first synthesis (run trial-1) gave 17,716 um2 of cells and macros, of which
8,730 um2 are macros, so the core is 17,716 / 0.53 = 33,430 um2, or about 217.6 x 155.3 um. The die is
220.32 x 157.41 um. Placed with scan, the cells fill 56% of the core, and 60% once the clock tree and hold buffers
are in (run backend-3; 19,042 um2 and 20,231 um2 in run backend-5).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 9e67bfc, after the first whole sign-off run (run backend-5). The outline is fixed: a die of
220.32 x 157.41 um. From the freeze on, a change to the RTL needs a
reason from a report, a review or a failing test, and its commit names that reason.

The RTL has changed three times since the freeze. The first change was for clock gating. The clock report found 51 groups of
four or more registers with a shared enable and no clock gate, 616 of the RTL's 15,144 flops, against the requirement
of clock gating throughout, and every such group was put behind a clock gate (44 more gates, 372 in all). Each gate
opens in every cycle in which its registers can change, and their next values are computed as before, so the function
and cycle timing are those of the frozen RTL. Sign-off's equivalence check proves the synthesized netlist of the
changed RTL equal, register by register, to the final netlist of run backend-6. The outline stays as fixed, and the
layout of run backend-6 is of the RTL before this change.

The second change is for the 1.1 GHz grade, whose locked limits give ``core_clk`` a period of 909 ps with 30 ps of
setup uncertainty and keep the port delays of 550 ps on ``axi_*`` and 350 ps on ``out_*``. That leaves 329 ps inside
the block after ``axi_arready`` and 529 ps after ``out_tready``. Each ready had selected the hold multiplexers of
registers across its unit: 63 bits in ``tnr_fetch`` (the address register, the request queue's read pointer and
count, and the 16 burst flags) and 55 bits in ``tnr_out`` (the port register, the FIFO's read pointer and count,
the credit and the block end). With the port stages (see Port stages), each ready loads only the 39 or 44 bits of
the stage at its pins. With the ready high the ports' cycle timing is unchanged, and the bench's stripe takes 9,865 cycles at
80 cycles of read latency and 9,895 cycles at 110, before and after the change. While a ready is low, the stage
takes one request or beat more from the queue or the FIFO. The flow's flat synthesis gives 66,674 cells, of which
15,013 are flops and 376 are clock gates, against 66,764, 14,933 and 372 before. The layouts of release 1.1 are of
the RTL before this change.

The third change makes a normal pass end wait, as an abort already did, until every read burst has ended (see Pass
end, abort and status), so that a pass start never clears the beat count of an open burst. Its reason is a failing
bench run, ``slow``, in its case ``churn``. It adds one flop in ``tnr_regs``, and the stripe still takes 9,865 and
9,895 cycles. Releases 1.0 and 1.1 are of the RTL before this change.

The floorplan follows the data flow from north-west to east. The AXI pins, the staging buffer, the fetch unit and
the decoders lie west of the monitor keep-out, so the path from the port to the decoders never crosses it, and only
M5 to M7 pass over it.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - ``u_stage_buf``
     - north-west corner, flush with both edges, mirrored so that its pins face east
   * - AXI port registers, fetch, decoders
     - between the staging buffer and the keep-out, under the ``axi_`` pins, which lie on the north edge between
       10% and 40% of the width
   * - tags, scheduler
     - east third, at mid height between the windows and the output FIFO, over the mouth of the channel of banks
       6 and 7
   * - ``u_cur_buf``
     - west edge, middle, mirrored so that its pins face east, beside the ``cur_`` and ``mv_`` pins
   * - ``u_bank[0..7]``
     - south edge, four mirrored pairs whose pin edges face a shared channel of about 8 um; the aligner in the band
       above them
   * - windows, lanes, output FIFO
     - east third, beside the ``out_`` pins
   * - ``cfg_``, ``scan_``, clock and reset pins
     - south edge, between bank pairs

The monitor keep-out is 20 x 20 um, centred 45% across and 60% up from the south-west corner of the core. It is a
hard placement blockage with routing blockages on M1 to M4, and the power rails stop at its edges. Macros keep halos
wide enough for the five hold buffers that an input on their M4 pins can need.

The SoC reaches the monitor through a corridor from the keep-out to the north edge, the nearest one (53.0 um, against
84.4 um to the south edge). The corridor is 3.78 um wide, centred on the keep-out, and runs on M5, M6 and M7. The
same three layers are also kept clear over the keep-out, so that the SoC can drop its vias from the corridor to the
monitor's pins on M1 to M4. The block has routing blockages on M5 to M7 over both boxes, and its power grid is
built around them. The width holds 16 signal wires at the M7 pitch of 0.064 um and a supply pair of 0.544 um wires
with 0.544 um spacing, which is the block's own M7 strap. The ``axi_`` pins end 9 um west of the corridor, and the
floorplan stage fails if any signal pin lies in the corridor's span of the edge.

The layers follow the block's own routing. In the GDS of backend-10, the block's shapes covered 24.3, 77.8 and
43.7 um2 of the keep-out's 400 um2 on M5, M6 and M7, against 64.0 um2 of supply straps on each of M8 and M9.
Clearing M8 and M9 would cut the supply grid, while M5 to M7 carry signal wires that can go round a 20 um square.
The AXI port, the staging buffer, the fetch unit and the decoders lie west of the corridor, so the path from the
port to the decoders does not cross it. The cost is the wires that crossed over the keep-out on M5 to M7, which now
go round it, and the M5 to M7 straps over the corridor, whose rows take their supply from the straps on either side.
In the second clean run of release 1.1 (8cca552), with the corridor and the spare cells, global routing used
680,444 um of wire against 677,821 um in backend-10 (+0.4%), with no overflow, and setup after the tree read +14.9
ps against +14.6 ps. The two changes were not run apart, so their shares of that cost are not known. In release
1.1's run (release11-4) the routed wire length was 548,669 um against 546,866 um in backend-10 (+0.3%), and the
static drop on ``VSS`` rose from 1.46% to 1.68% of the supply, with the worst point in the rows under the
corridor, which take their supply from the straps on either side; the limit is 3%.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed on a 20 um grid over the standard-cell rows, and further groups where a row lies
more than 20 um from the grid's groups (beside the macros and the keep-out), so that every row has a group within
20 um (Manhattan distance). They are placed after the first global placement, legalized with the rest and then
fixed, before the clock tree is built. Each group has its own tie-low cell, which holds every input and clock pin
of the group low, and the outputs are open. Every name starts with ``spare_``. The spare flops are not scan flops
and are in no chain, and their clock pins are on the tie net, so they are on no clock tree.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - reason
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - every register of the RTL maps to this flop; a register with reset adds the AND2 below, since resets are
       synchronous
   * - ``AO21x1``, ``AND2x2``, ``NAND2x1``, ``NOR2x1``, ``XOR2x2``
     - 1 each
     - the most common gates of the synthesized netlist (AO21 11,913, NOR2 5,146, XOR2 2,883, NAND2 2,457 and AND2
       2,253 of 66,754 cells)
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - inverting complex gates
   * - ``INVx1``, ``BUFx2``
     - 2 and 1
     - polarity and drive
   * - ``TIELOx1``
     - 1
     - holds the group's inputs low

A group has 13 cells of 1.53 um2 in all. The count follows from the grid: 59 groups on the grid and 16 more beside
the macros and the keep-out, 75 groups and 975 cells, about 1.3% of the block's cells. They take 114.8 um2 and leak
9.84 uW at SS and 0.61 uW at FF (``make clock-report`` on the final database of
release 1.1, run release11-4). A metal-only change connects
a spare's inputs and outputs in place of the tie net, on the routing layers only.

The tag array is placed where its connections pull it. Its registers have 130 direct nets to the scheduler, 22 to
fetch, 17 to the window cache, 15 to the lanes and 11 to the windows, and under 10 to any other unit, so the placer
puts it beside the scheduler in the east third, with its centre at about 84% of the width and 47% of the height
(run backend-6). A placement region that held it in the north centre cost 271 ps of setup after placement, because
the scheduler's fanout then spread across the region.

The wires of each bank pair leave its channel at the top. The global placer leaves the channels empty, and also a
region 10 um high above each channel's mouth that overhangs the channel by 4 um on either side. Legalization and
timing repair may still put cells there.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps with macro grids over the SRAMs' M4
supply pins, and M8 and M9 straps that carry the supply to the block's pins on M9. The static drop on each rail is
held to 3%, with 1.5 mW for each window cache bank and 2.5 mW for each 64x256 buffer.

Clocks, resets and test
-----------------------

``core_clk`` reaches about 14,900 flops and the ten macros through a tree from the south-centre root, with the
macros' clock pins on the register tree, not on a separate macro tree. ``cfg_clk`` drives only the register port
side, about 120 flops. The two clocks are asynchronous. The only crossings are the request and acknowledge
synchronizers, the address, write data and read data held under them, the interrupt synchronizer and the resets.

A clock gate whose registers number at most 20 and lie within 80 um (width plus height of their box) drives them
through one leaf buffer at their centre, or through two for more than 8 registers, not through a tree of its own. The 128 tag-way gates are of this kind, and
their own trees would put a root and branch buffers for every way on the few spots where the ways' centres meet.
Such registers are clocked about one buffer delay earlier than the rest, which timing repair after the tree
allows for.

Registers hang only on leaf nets, never on a net that also feeds leaf buffers. The slew at every clock pin is held
to 60 ps at the typical corner, which the stages do not time, so the flow measures it at TT after the tree and on
the extracted routed block, and the ECO stage splits every leaf with a pin over 54 ps.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. Datapath
flops use the synchronous reset from the synchronizer, because no ASAP7 scan flop has an asynchronous reset. Every
clock gate is forced open while its domain's synchronized reset is asserted, so the reset reaches groups whose
enable is low. The two gates of the register port's held address, write data and read data are the exception:
those registers have no reset, and opening their gates in reset would reload them while the other domain samples
them.

Scan is full, in 16 chains balanced within one flop, built from ASAP7 SDFH flops, whose output is inverted. A chain
that passes from ``cfg_clk`` to ``core_clk`` flops has a lockup latch there, and no chain ends on a synchronizer's
first stage. In ``scan_mode`` each synchronized reset is taken from its pin through a multiplexer, so the tester
holds it inactive during shift and can pulse it in capture, and only the synchronizer flops stay untested. The clock
gates' test enable is ``scan_en``. In the ``shift`` mode both clocks run at 5.0 ns, in phase.

The chains are stitched after the first global placement, in a serpentine through bands of the core, and are
reordered by clock leaf once the tree is built, keeping their lengths. Most shift links then join two flops of one
leaf, which need no hold delay between them. The ``cfg_clk`` flops come first in the order, so exactly one chain
crosses to ``core_clk``.

Vt: LVT for flops, the clock tree and most logic. SLVT is used only where timing repair needs it, at most 32% of
cells, with the decoder pointer loops first in line.
