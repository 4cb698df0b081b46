Deinterlacer interface
======================

The deinterlacer turns each coded field of 1080i video into a progressive frame. The host writes a field descriptor over the register port, the decoder sends one beat of side information per macroblock (MB), the block reads the two opposite-parity reference fields and the current field over AXI4, and it writes the frame to the encoder as an AXI4-Stream of 16x16 frame MBs. This note gives everything that is seen at the ports and registers. The algorithm that produces the samples is in the block plan (section Algorithm).

Picture format
--------------

A sample is one 4:2:2 pixel of 16 bits. Two samples form a 32-bit word, stored little-endian in memory and on every bus.

========  =====================================
bits      content
========  =====================================
7:0       Y of the even pixel (pixel 2w)
15:8      Cb of the pixel pair
23:16     Y of the odd pixel (pixel 2w+1)
31:24     Cr of the pixel pair
========  =====================================

An MB is 16x8 samples of one field, so 8 words by 8 field lines. A field is ``width`` MBs wide and ``height`` MBs tall (120 x 68 for 1080i), so it has 8 x width words per line and 8 x height lines. Field line ``y``, word ``w`` of a field with base ``B`` lies at byte address ``B + y * stride + 4 * w``. Bases and stride are multiples of 32 bytes, and the stride is at least 32 x width.

Ports
-----

Every input is registered at the pin edge and every output comes from a register. All ports but the register port are timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock, 80 MHz
   * - rst_n
     - in
     - 1
     - core reset, active low, asserted asynchronously. Also ARESETn of the AXI port.
   * - reg_clk
     - in
     - 1
     - register port clock, 25 MHz at most, asynchronous to clk. It may stop between transfers, since the core does not need it to run a field.
   * - reg_rst_n
     - in
     - 1
     - register port reset, active low, asserted asynchronously
   * - m_axi_arvalid, m_axi_arready
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - m_axi_araddr
     - out
     - 32
     - burst address, always 16-byte aligned
   * - m_axi_arlen
     - out
     - 8
     - 0 to 3 (one to four beats)
   * - m_axi_rvalid, m_axi_rready
     - in, out
     - 1, 1
     - AXI4 read data handshake
   * - m_axi_rdata
     - in
     - 128
     - four words, lowest address in bits 31:0
   * - m_axi_rresp
     - in
     - 2
     - read response, 0 (OKAY) expected
   * - m_axi_rlast
     - in
     - 1
     - last beat of a burst
   * - side_valid, side_ready
     - in, out
     - 1, 1
     - side information handshake
   * - side_data
     - in
     - 64
     - one beat per MB (table below)
   * - csr_req, csr_ack
     - in, out
     - 1, 1
     - register request and acknowledge, on reg_clk
   * - csr_we
     - in
     - 1
     - 1 for a write
   * - csr_addr
     - in
     - 8
     - byte address, bits 1:0 ignored
   * - csr_wdata, csr_rdata
     - in, out
     - 32, 32
     - write and read data
   * - m_axis_tvalid, m_axis_tready
     - out, in
     - 1, 1
     - output stream handshake
   * - m_axis_tdata
     - out
     - 64
     - four samples of one frame line
   * - m_axis_tlast
     - out
     - 1
     - last beat of a frame MB
   * - m_axis_tuser
     - out
     - 1
     - first beat of a frame
   * - scan_en, test_mode
     - in
     - 1, 1
     - scan shift enable and test mode, 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan chains

The AXI signals that would be constant (ARSIZE, ARBURST, ARID, ARCACHE, ARPROT, ARLOCK, ARQOS) are left out. The fabric applies full-width beats, INCR bursts and ID 0, so data returns in order.

Field descriptor and registers
------------------------------

A register access is one transfer on ``reg_clk``. The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` and holds them until it sees ``csr_ack``. The transfer completes at the rising edge at which ``csr_req`` and ``csr_ack`` are both high. ``csr_ack`` is high for exactly one cycle per transfer, no earlier than the second rising edge after the transfer is presented, and ``csr_rdata`` is valid while it is high. For a write it returns the register's value before the write. After that edge the host may drop ``csr_req`` or present the next transfer at once.

======  ==========  ====  ==============================================================
addr    name        kind  fields
======  ==========  ====  ==============================================================
0x00    CTRL        RW    bit 0 START: write 1 to request a field. Reads bit 0 as PENDING
0x04    BACK_BASE   RW    bits 31:5, base of the backward reference field
0x08    FWD_BASE    RW    bits 31:5, base of the forward reference field
0x0C    CUR_BASE    RW    bits 31:5, base of the current field
0x10    STRIDE      RW    bits 15:5, line stride in bytes
0x14    FORMAT      RW    bits 6:0 width in MBs (1 to 120), bits 14:8 height in MBs (1 to 68), bit 16 parity of the current field (0 top, 1 bottom)
0x18    STATUS      R     bit 0 PENDING, bit 1 BUSY, bit 8 UNEXPECTED_BEAT, bit 9 READ_ERROR, bit 10 SIDE_SKIPPED
0x1C    ID          R     0x4445_0100
======  ==========  ====  ==============================================================

Unlisted addresses read 0 and ignore writes. Bits outside the listed fields read 0. The five descriptor registers (0x04 to 0x14) have no reset and read their last written value. CTRL and STATUS read 0 after both resets.

Writing START with PENDING low sets PENDING and sends the descriptor to the core. PENDING stays high until the core has taken the descriptor and the handshake has returned. An idle core starts the field within two reg_clk cycles of the edge at which the START completes, and PENDING falls within eight reg_clk cycles of the field start. While PENDING is high, writes to the descriptor registers and to START are ignored, so the descriptor that the core takes is always the one that was written before START. A descriptor write answered in the first reg_clk cycle after PENDING falls is ignored too. The core takes a descriptor only when it is idle, so the host may request the next field while one is running, and the next field starts as soon as the current one has left the block.

BUSY is high from the field start until the last beat of its last frame MB has left the output stream. The three error bits are sticky and are cleared when the next field starts:

- UNEXPECTED_BEAT: an R beat arrived with no burst outstanding. The beat was accepted and dropped.
- READ_ERROR: an R beat had a response other than OKAY, or RLAST was not on the last beat of its burst. The data of the beat is used as it came, so the samples that depend on it are not defined, but the field is completed with its full number of beats.
- SIDE_SKIPPED: at the field start, side information beats without the first-MB mark were discarded until a marked one. Beats discarded by the intake after a core reset do not set it.

STATUS and PENDING are synchronized from the core clock, so a read may show a change up to four reg_clk cycles late.

Side information
----------------

One 64-bit beat per MB, in raster order (MB row 0 from left to right, then row 1), exactly width x height beats per field.

=======  ============  =================================================================
bits     field         meaning
=======  ============  =================================================================
9:0      back_x        backward vector, horizontal, signed, half-pixel units
18:10    back_y        backward vector, vertical, signed, half field lines
28:19    fwd_x         forward vector, horizontal
37:29    fwd_y         forward vector, vertical
38       frame         field/frame decision of the coded MB (1 = frame)
50:39    energy        coded residual energy, unsigned
62:51    (reserved)    ignored
63       first         1 on the beat of MB 0 of a field, 0 on every other beat
=======  ============  =================================================================

The block buffers up to 240 beats, two full MB rows, so the decoder may run up to two rows ahead of the fetch. Beats are accepted whenever there is room, also before START and between fields. A vector may point anywhere, and samples outside the picture are taken from the nearest edge word or line.

At a field start the block expects a marked beat. Beats without the mark are discarded until one arrives, and SIDE_SKIPPED is set. The beats after the marked one are taken in order as the rest of the field, whatever their mark.

Reference reads
---------------

Every read is a burst of one to four beats along one field line, 16-byte aligned, that ends before the next 4 KB boundary. The block has up to 72 bursts outstanding and keeps ``m_axi_rready`` high except in reset. It sustains its rate for read latencies up to 135 cycles. A burst ends with its last beat by ARLEN whatever RLAST says, and RLAST is only checked. Which lines and words are read, in which bursts and in which order is free, and depends on what the window cache still holds. The bursts of one field read only lines and words inside its three fields.

Output stream
-------------

For each MB of the field, in the same raster order, the block sends one frame MB of 16 frame lines by 16 samples as 64 beats. A beat carries four samples of one frame line: words 2q and 2q+1 of the line, word 2q in bits 31:0. Beats go line by line from the top, four to a line. ``m_axis_tlast`` is high on beat 63 of every frame MB, and ``m_axis_tuser`` on beat 0 of MB 0 of each field. Frame line ``t`` (0 to 15) of MB row ``r`` is original field line ``8r + t/2`` where ``t mod 2`` equals the parity, and an interpolated line otherwise. The values of interpolated samples follow the block plan (section Algorithm) exactly.

Where requests meet
-------------------

- Register writes while a field request is pending are ignored (descriptor registers and START). Reads are always served.
- A lookup that hits a tile whose lines are still in flight is a hit. Its MB waits until those bursts have landed before it reads the window, and no second burst is issued for them. A hit that needs lines the tile lacks fetches only those lines.
- Line-store reads and writes of the same word: each MB reads the words of the line above before it writes its own last line over them, and keeps word 8m+7 of the old line for MB m+1. The result is the same whatever the stalls.
- An R beat with no burst outstanding is dropped and sets UNEXPECTED_BEAT. An R beat with an error response sets READ_ERROR and is used as data.
- Any two of the three bases may be equal. The fields are then fetched and cached apart.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone (core reset): while it is low, ``side_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``m_axis_tvalid`` are low, and they stay low until at least the third rising edge of clk after it rises. ``m_axi_rready`` is high again within eight cycles. The field in progress is abandoned: a frame MB that was being sent is cut off without ``tlast``, and every outstanding burst is forgotten. The AXI fabric's port must be reset with ``rst_n`` (it is the port's ARESETn), so that no beat of an old burst arrives afterwards. The buffered side information is lost, and after the reset the block discards side beats until one with the first-MB mark. The register port is not affected. BUSY and the three error bits fall. A request stays pending until the register port has seen its acknowledge, so a request that is pending when the core leaves reset starts a field with the descriptor as written, within ten reg_clk cycles. A request that the core took just before the reset either starts again after the release, with the descriptor as written, within ten reg_clk cycles, or is abandoned with the field in progress, and PENDING then falls without a field. It is abandoned when the register port sampled the core's acknowledge before rst_n fell and the reset lasts more than two reg_clk cycles. A request whose handshake has completed is not repeated.

``reg_rst_n`` alone (register port reset): while it is low, ``csr_ack`` is low and requests wait, and ``csr_ack`` is low at the first four rising edges of reg_clk after reg_rst_n rises. The two extra cycles let the acknowledge synchronizer refill, so that a START is never taken while the core still holds an old acknowledge. CTRL returns to reset, and STATUS shows BUSY and the error bits as the core holds them. The descriptor registers keep their values, and a descriptor write that the reset cuts takes effect whole or not at all. The core finishes the field it holds and then idles. A request that is crossing when the reset is asserted either starts a field with the descriptor as written or does not start. It never starts from reset values.

Test mode
---------

``test_mode`` high switches the register-port logic onto ``clk`` and holds both synchronized resets inactive, so every flop shifts on ``clk``. ``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out``. Both must be low in functional use, and ``rst_n`` and ``reg_rst_n`` must be held high while ``scan_en`` shifts. A shift leaves every flop at an arbitrary value, so ``rst_n`` and ``reg_rst_n`` must both be asserted after test mode ends and before the block is used.
