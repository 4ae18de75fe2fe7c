Staffa-TNR interface specification
==================================

This document gives what is seen at the ports and registers of ``tnr``, fully enough to verify the block from it.
The function that relates inputs to outputs is given in the Staffa-TNR specification, section Function.

Ports
-----

Every output is driven from a flop. Every input goes to a flop through a buffer tree and at most one 2:1 multiplexer.
The one exception is the ready of a manager port (``out_tready``, ``axi_arready``), which selects the hold
multiplexer of its own output register in the same cycle. It reaches no register outside the two-entry stage at its
port.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     -
     - south
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - async
     - south
     - core reset, active low
   * - ``cfg_clk``
     - in
     -
     - south
     - register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - async
     - south
     - register port reset, active low
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - core
     - north
     - read address handshake
   * - ``axi_araddr[39:0]``
     - out
     - core
     - north
     - tile slot address, a multiple of 128
   * - ``axi_arid[3:0]``
     - out
     - core
     - north
     - staging slot of the burst
   * - ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - out
     - core
     - north
     - always 3, 5 and 1 (four beats of 32 bytes, INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - core
     - north
     - read data handshake
   * - ``axi_rdata[255:0]``, ``axi_rid[3:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - in
     - core
     - north
     - read data; beats of one ID arrive in order, IDs may interleave
   * - ``mv_valid``, ``mv_ready``
     - in, out
     - core
     - west
     - vector handshake
   * - ``mv_x[6:0]``, ``mv_y[6:0]``
     - in
     - core
     - west
     - vector, two's complement
   * - ``cur_tvalid``, ``cur_tready``
     - in, out
     - core
     - west
     - current stream handshake
   * - ``cur_tdata[63:0]``, ``cur_tlast``
     - in
     - core
     - west
     - four current samples; last beat of a block
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - core
     - east
     - output stream handshake
   * - ``out_tdata[63:0]``, ``out_tlast``
     - out
     - core
     - east
     - four filtered samples; last beat of a block
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - cfg
     - south
     - four-phase request and acknowledge
   * - ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - cfg
     - south
     - access, held stable from the rise of ``cfg_req`` until ``cfg_ack`` rises
   * - ``cfg_rdata[31:0]``
     - out
     - cfg
     - south
     - read data, valid while ``cfg_ack`` is high
   * - ``cfg_irq``
     - out
     - cfg
     - south
     - interrupt, level
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - south
     - scan shift enable, test mode; 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - south
     - scan chains

The AXI4 and AXI4-Stream ports follow their standards: a valid, once high, stays high with its payload unchanged
until the transfer, and a transfer happens in a cycle in which valid and ready are both high.

Receiving ports (``mv_``, ``cur_``, ``axi_r``) drive their ready from a flop and keep a two-entry skid buffer, so
a ready may fall one cycle late and a beat that arrives then is kept. ``cur_tready`` is low while no pass is running,
while the current buffer holds three blocks, after the last block of the pass has been received, for up to 18
cycles while a block that ended early is padded, and for one cycle ahead of a beat that could be the pass's last,
so no beat past the pass is taken. ``mv_ready`` is low while no pass is running, while four
blocks are in flight, once every vector of the pass has been taken, and while a vector that it has taken waits in its
skid buffer for admission, which lasts as long as admission waits for staging slots.

Sending ports (``axi_ar``, ``out_``) end in a stage of two entries at the pins: the output register and a spare
entry, which takes the next request or beat while the ready is low. The stage adds no cycle of latency, and with the
ready high it gives one transfer a cycle.

Read requests carry the staging slot as ``axi_arid``, so responses of different bursts may return in any order and
interleave beat by beat. The engine keeps at most 16 bursts outstanding and accepts any response order.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` and holds them until ``cfg_ack`` rises. The engine performs the access in the core
domain and then raises ``cfg_ack``, with ``cfg_rdata`` valid for a read (zero for a write). The requester lowers
``cfg_req``, and the engine then lowers ``cfg_ack``. A new request may be raised once ``cfg_ack`` is low. Only one
access is in progress at a time, so accesses never meet on a register. Between a register write and the engine's
own update of the same register in one cycle (a ``STATUS`` clear and a new sticky event), the event wins and the bit
stays set.

Addresses are byte addresses of 32-bit registers. ``cfg_addr[1:0]`` is ignored. Bits outside the listed fields are
ignored on write and read as zero. A read of an unlisted address
returns zero, and a write to it has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - R
     - 0x544E5201
     - identification
   * - 0x04
     - ``CTRL``
     - W
     - 0
     - bit 0 ``START``, bit 1 ``ABORT``; reads as zero
   * - 0x08
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``BUSY`` (read only), bit 1 ``DONE``, bit 2 ``ABORTED``, bit 3 ``FRAME_ERR``, bit 4 ``WIDTH_ERR``,
       bit 5 ``OVERRUN_ERR``, bit 6 ``AXI_ERR``, bit 7 ``WRITE_DROPPED``
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 7 to 1 enable the matching ``STATUS`` bits
   * - 0x10
     - ``MODE``
     - RW
     - 0
     - bit 0 ``CHROMA``, bits 7 to 4 ``K`` (SAD shift)
   * - 0x14
     - ``PIC_SIZE``
     - RW
     - 0
     - bits 8 to 0 ``PIC_W``, bits 24 to 16 ``PIC_H``, in blocks
   * - 0x18
     - ``RECT_ORIGIN``
     - RW
     - 0
     - bits 8 to 0 ``RECT_X``, bits 24 to 16 ``RECT_Y``, in blocks
   * - 0x1C
     - ``RECT_SIZE``
     - RW
     - 0
     - bits 8 to 0 ``RECT_W``, bits 24 to 16 ``RECT_H``, in blocks
   * - 0x20
     - ``REF_BASE_LO``
     - RW
     - 0
     - bits 31 to 7 of ``REF_BASE``; bits 6 to 0 are ignored on write and read as zero
   * - 0x24
     - ``REF_BASE_HI``
     - RW
     - 0
     - bits 7 to 0 are bits 39 to 32 of ``REF_BASE``
   * - 0x28
     - ``REF_STRIDE``
     - RW
     - 0
     - bits 10 to 0, tiles per tile row
   * - 0x40 to 0x7C
     - ``WEIGHT[0..15]``
     - RW
     - 0
     - bits 6 to 0 of the write data; a value above 64 is stored as 64

Writing ``CTRL`` with ``START`` set while idle starts a pass. With both ``START`` and ``ABORT`` set while idle, the
pass starts and the abort is ignored. While busy, ``START`` is dropped and sets ``WRITE_DROPPED``, and ``ABORT``
ends the pass. ``ABORT`` while idle has no effect. A write while busy to ``MODE``, ``PIC_SIZE``, ``RECT_ORIGIN``,
``RECT_SIZE``, ``REF_BASE_LO``, ``REF_BASE_HI``, ``REF_STRIDE`` or a ``WEIGHT`` is dropped and sets
``WRITE_DROPPED``. A pass with ``RECT_W`` or ``RECT_H`` of zero ends at once with ``DONE``.

The pass ends when the last output beat of its last block has been accepted and every read burst has ended; then
``BUSY`` clears and ``STATUS.DONE`` is set. ``BUSY`` clears at the first rising ``core_clk`` edge after the transfer
of that output beat, or at the third after the transfer of the last burst's ``rlast`` beat if that is later. An
``ABORT`` performed before that edge ends the pass with ``ABORTED`` instead, even after the last output beat; from
that edge on it has no effect. A ``START`` or a configuration write performed at or before that edge is dropped and
sets ``WRITE_DROPPED``; one performed after it is taken. Every sticky bit of a pass is set before its ``BUSY`` clears.

After an abort, ``BUSY`` stays set until every outstanding read burst has been received and the output beat on the
port, if any, has been accepted. That beat carries ``out_tlast`` only if it ends a block. Vectors and current beats
that the engine has not taken stay with their sources, so software must bring both sources to a block boundary
before it starts the next pass.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. While the
logic behind a port is in reset, the port accepts no transfer: its ready and valid outputs are low.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``core_rst_n`` alone
     - The pass ends without ``DONE`` or ``ABORTED``. Tags are invalidated, core registers return to their reset
       values, and ``axi_arvalid``, ``axi_rready``, ``mv_ready``, ``cur_tready`` and ``out_tvalid`` are low. AXI and
       stream partners share this reset, so no response from before it arrives after it. A register port access in
       progress completes as given under Register access across a core reset.
   * - ``cfg_rst_n`` alone
     - ``cfg_ack`` and ``cfg_irq`` are low, and an access in progress ends without effect on the requester's side.
       Core registers keep their values. A write that the core had already taken completes in the core. After the
       reset, the port takes a new request once the core has seen the old one end.
   * - both
     - as both rows above

Register access across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core performs a register access at one rising edge of ``core_clk``, the access edge. With the port idle, this
is the third rising ``core_clk`` edge after the launch, the second rising ``cfg_clk`` edge at which ``cfg_req`` is
high. From the access edge the core holds its idle level low until it sees the launch fall. The port captures that
level in the first stage of its idle synchronizer at the first rising ``cfg_clk`` edge after the access edge, the
capture edge, and ``cfg_ack`` rises two ``cfg_clk`` periods (8 ns) after the capture edge.

The core reset sets the idle level high again at the first rising ``core_clk`` edge after ``core_rst_n`` falls,
the reset edge. An access counts as answered when the reset edge comes after the capture edge, so the low level
has been captured. ``cfg_ack`` then rises 8 ns after the capture edge whatever the core does. At 1.0 GHz the
capture edge falls 1.0 to 2.0 ns after the access edge, so an access is answered if ``core_rst_n`` falls after the
first rising ``core_clk`` edge that follows the access edge.

.. list-table::
   :header-rows: 1

   * - reset edge
     - access performed
     - ``cfg_ack`` rises
     - a read returns
   * - at or before the access edge
     - once, after the reset
     - 8 ns after the first rising ``cfg_clk`` edge that follows the repeat edge
     - the reset value
   * - after the access edge, at or before the capture edge
     - twice, at the access edge and after the reset
     - as above
     - the reset value
   * - after the capture edge
     - once, unless the pulse is short
     - 8 ns after the capture edge
     - the data of the access edge, unless the pulse is short

An access that waits or is repeated is performed at the fifth rising ``core_clk`` edge after ``core_rst_n`` rises,
the repeat edge. Two edges release the reset synchronizer, and the core samples the launch at the third and fourth.

After a short pulse the core can sample the launch while it is still high and perform an answered access again
at the repeat edge. This happens when the third rising ``core_clk`` edge after ``core_rst_n`` rises comes before
the ``cfg_ack`` edge, which needs a pulse shorter than 8 ns minus one ``core_clk`` period (7 ns at 1.0 GHz). A
write is then performed twice, and a read returns the reset value if the repeat edge also comes before the
``cfg_ack`` edge. The SoC must hold ``core_rst_n`` low for at least three ``cfg_clk`` periods (12 ns), which avoids
both with the 1 ns bounds given below.

Simulation resolves every crossing at once, but in silicon an outcome is undetermined where two of the edges
above are less than 1 ns apart, which is the bound on both crossings and on ``core_rst_n`` to its synchronizer. A
fall or rise of ``core_rst_n`` less than 1 ns before a ``core_clk`` edge can be taken at that edge or the next. An
access edge less than 1 ns before a ``cfg_clk`` edge can be captured there or at the next edge, and a reset edge
less than 1 ns before the capture edge can be captured or not. A fall of the launch less than 1 ns before the
third ``core_clk`` edge after ``core_rst_n`` rises can be seen or not. Either neighbouring outcome then applies. A repeat edge less than 1 ns before the ``cfg_ack`` edge changes the read data while the port loads it,
so the read returns any mix of bits of the two values.

A ``CTRL`` write with ``START`` that is performed after the reset starts a pass on the reset values. ``RECT_W`` and
``RECT_H`` are zero, so the pass ends at once with ``DONE``. ``BUSY`` is set for one ``core_clk`` cycle, which no
read can see, and no interrupt follows because ``IRQ_ENABLE`` is zero. In the second row, the ``START`` performed
at the access edge has, if the engine was idle, also started a pass on the old configuration, which the reset ends
without ``DONE`` or ``ABORTED``. Software therefore finds ``DONE`` set after a core reset although no pass of its
own has run. A write to another register in the first two rows holds its value after the reset, while one answered
before the reset edge is cleared by the reset. An ``ABORT`` or a ``STATUS`` clear performed twice acts once.

After a core reset that may have met a register access, software must clear ``STATUS`` (write 0xFE), write the
configuration again and then start the pass. It must not take ``DONE`` as the end of a pass started before the
reset, and it must repeat a read that was in progress across the reset.
