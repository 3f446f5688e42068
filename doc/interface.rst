TDEC interface
==============

TDEC decodes 32 intra-only DCT mezzanine streams into quarter-scale tiles and
writes them to the frame store. You feed it packets on four lanes, program it
over the register port and read the tiles from memory. This page gives every
port, format and register that you need to drive and check the block. The
figures that verification needs are given here once.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 850 MHz (1.176 ns).
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Also the frame-store port's ARESETn.
   * - ``cfg_clk``
     - in
     -
     - Register port clock, 100 MHz.
   * - ``cfg_rst_n``
     - in
     - async
     - Register port reset, active low.
   * - ``reg_req``, ``reg_we``
     - in
     - cfg_clk
     - Four-phase request and its direction (1 = write).
   * - ``reg_addr[11:0]``
     - in
     - cfg_clk
     - Byte address. An unaligned address names no register.
   * - ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - Write data.
   * - ``reg_ack``
     - out
     - cfg_clk
     - Acknowledge. Rises once for each request and stays high until
       ``reg_req`` falls.
   * - ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high.
   * - ``rx_clkN`` (N = 0 to 3)
     - in
     -
     - Forwarded lane clock, 625 MHz (1.600 ns).
   * - ``rx_rstN_n``
     - in
     - async
     - Lane reset, active low.
   * - ``laneN_data[7:0]``, ``laneN_valid``, ``laneN_sop``
     - in
     - rx_clkN
     - Lane byte, its valid and its start-of-packet flag.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - both
     - core_clk
     - AXI4 write master, 128-bit data, 4-bit ID (always 0).
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 100 MHz.
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - Scan mode (clock and reset muxes) and shift enable.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - both
     - scan_clk
     - Scan chains.

The AXI ports are ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``,
``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awcache[3:0]``,
``axi_awprot[2:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[127:0]``,
``axi_wstrb[15:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``,
``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid`` and ``axi_bready``.

Scan chain 0 is the top's core_clk chain and chain 1 its cfg_clk chain. Chains
2 + 2N and 3 + 2N are the core_clk and rx_clk chains of channel N. In functional
mode hold ``scan_mode`` and ``scan_en`` low. The scan outputs are driven low
until the chains are stitched.

Channel partition ports
-----------------------

``tdec_chan`` has the parameter ``ENGINES`` (default 2). It serves
``STREAMS = 4 * ENGINES`` streams.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - Core clock (scan_clk in shift mode) and reset.
   * - ``rx_clk``, ``rx_rst_n``
     - in
     -
     - Lane clock and reset.
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     -
     - Scan clock for the lane side, mode and shift enable.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - both
     - scan_clk
     - Chain 0 on core_clk, chain 1 on rx_clk.
   * - ``lane_data[7:0]``, ``lane_valid``, ``lane_sop``
     - in
     - rx_clk
     - Lane.
   * - ``quad_valid``, ``quad_ready``, ``quad_data[55:0]``
     - out, in, out
     - core_clk
     - Coefficient quads, valid/ready.
   * - ``seg_credit[STREAMS-1:0]``
     - in
     - core_clk
     - One-cycle pulse for stream s: its tile-line segment has been written out.
   * - ``csr_req``, ``csr_we``, ``csr_addr[5:0]``, ``csr_wdata[31:0]``
     - in
     - core_clk
     - Control bus request, held until ``csr_ack``.
   * - ``csr_ack``, ``csr_rdata[31:0]``
     - out
     - core_clk
     - One-cycle acknowledge with the read data.

Quad format
~~~~~~~~~~~

A quad carries the four kept coefficients of one block after dequantization.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - F(0,0), zig-zag position 0, signed
   * - 23:12
     - F(0,1), zig-zag position 1 (first horizontal frequency), signed
   * - 35:24
     - F(1,0), zig-zag position 2 (first vertical frequency), signed
   * - 47:36
     - F(1,1), zig-zag position 4, signed
   * - 49:48
     - block in the MCU: 0 = Y0, 1 = Y1, 2 = Cb, 3 = Cr
   * - 53:50
     - stream in the channel (0 to STREAMS - 1); the engine is stream / 4
   * - 54
     - frame start: the Y0 block of the frame's first MCU
   * - 55
     - abort: the stream's frame is cut; block, frame start and coefficients
       are zero

Blocks of one MCU leave an engine in the order Y0, Y1, Cb, Cr with no block of
another stream of that engine between them. An abort quad is not a block in
this sense and may come between the blocks of another stream's MCU. Blocks of the two engines
interleave. A transfer takes place in a cycle with ``quad_valid`` and
``quad_ready`` both high. ``quad_valid`` and ``quad_data`` stay stable until
then.

Control bus
~~~~~~~~~~~

The top raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` and
holds them until the channel answers with a one-cycle ``csr_ack``. ``csr_req``
then falls for at least one cycle. A read returns ``csr_rdata`` in the cycle of
``csr_ack``. The channel may take any number of cycles, because a context
access waits for a cycle that the decode loop leaves free.

A read with bit 0 of ``csr_wdata`` set is a probe, and other reads carry
``csr_wdata`` 0. A probe returns in bit 0 of ``csr_rdata`` whether the channel
has performed the last write that it took, and changes nothing. The channel
performs a register write when it takes it, a commit when it writes the
context word and a load when the staging register takes the word. It keeps the
answer through a core reset, and clears it when ``csr_req`` falls after a
``csr_ack`` outside reset and when it takes an access that is not a probe.
After a core reset that cut a write the top had forwarded, the top probes the
channel, and sends the write again only if the answer is 0 and the top has not
seen the write's ``csr_ack``.

Segment credit
~~~~~~~~~~~~~~

Each stream owns one tile-line segment at the top (two output lines of 64
pixels). The channel holds one credit a stream, set by core reset. An engine
spends the credit when it starts the first MCU of a segment, and may start the
next segment only after a ``seg_credit`` pulse returns it. The top sends that
pulse once the AXI master has read both lines of the segment from its bank. An
abort that cuts a segment after its credit was spent restores the credit in the
channel, and the top discards that partial segment without a pulse. An abort at
a segment boundary leaves the credit alone, because the segment before may still
wait for the master, whose pulse will return it. A frame's last segment is thus
written out before the next frame's first MCU enters the top.

Lane protocol
-------------

Each lane carries bytes on the rising edge of ``rx_clkN`` when
``laneN_valid`` is high. ``laneN_sop`` is high with the first byte of a packet.
At the pins, data is valid from 420 ps before to 420 ps after each rising edge.
A packet is a 4-byte header and a payload.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bits 3:0 stream in the channel (0 to STREAMS - 1), bits 7:4 zero
   * - 1
     - bit 0 frame start, bit 1 frame end, bits 7:2 zero
   * - 2, 3
     - payload length in bytes, most significant byte first, 1 to 1,024
   * - 4 onwards
     - payload

A stream's frame is the concatenation of its packets' payloads, from a packet
with the frame-start flag to one with the frame-end flag (one packet may carry
both). Bytes after the payload and before the next ``sop`` are ignored.

The demux handles each packet as follows, in this order.

#. A header with a stream number of STREAMS or more, a nonzero reserved bit or
   a length outside 1 to 1,024 is malformed. The packet is dropped and counted
   in LANE_BAD. No stream changes.
#. A packet for a disabled stream is dropped without a count. The enable is
   taken at the header, and a disable during a packet that was taken clears
   the sync flag as below.
#. A packet that a ``sop`` or a reset cuts short is dropped, counted in
   LANE_CUT, and clears the stream's sync flag. A packet cut inside its
   header changes no stream and is counted whether or not its stream is
   enabled, in LANE_BAD if the header bytes received are already malformed
   and in LANE_CUT otherwise.
#. A stream whose sync flag is clear drops every packet until a frame-start
   packet arrives while its engine has released it (STREAM_STATUS.busy low).
   That packet is written into the emptied buffer and sets the flag. A dropped
   packet here is not counted.
#. For a stream in sync, a packet is dropped, counted in DROP_COUNT and clears
   the flag when it does not fit the free space of the stream's buffer, when
   it has the frame-start flag but the frame before has had no frame-end
   packet, when it lacks the frame-start flag after a frame-end packet, or
   when it has the frame-end flag while two frame ends are already waiting.
   The drop is counted, and the flag clears, at the packet's last byte.

A dropped packet is dropped whole: none of its bytes reach the buffer. A
packet fits when the buffer's free words, times 16, less the bytes already held
in the stream's partial word, are at least its length.

Whenever a stream's sync flag clears (a drop or cut that rule 3 or 5 names, a
disable or a decode error) while its engine holds an open frame, the engine
abandons that frame at once without saving state, sends an abort quad and
releases the stream. From release 2.1, a frame whose last symbol has been
issued is complete, and a flag that clears after that sends no abort quad (see
Requests that meet below). The data left in the buffer, complete frames
included, is discarded when the next frame start is accepted. A stream is busy while its
frame is open or its abort quad has not yet been sent, and not after its last
MCU. STREAM_STATUS may show the abandoned words in use until the next
accepted frame start empties the buffer.

Pacing
~~~~~~

The lane has no backpressure, so the packet engine must pace each stream. Over
any interval of t microseconds it sends at most 1,024 + 37.5 t payload bytes of
one stream (a bucket of one maximum packet, filled at 300 Mb/s). A stream is
served once it holds 54 words (864 bytes) or the rest of a frame, and the
engine visits each ready stream at least once every 2,000 core cycles
(2.4 us). A stream just below the threshold therefore holds at most
863 + 1,024 + 90 bytes, within its 2,048-byte buffer, provided that its engine
keeps up. The engine takes two cycles a symbol and at most 16 for the switch
after an MCU, and four 1080p60 streams bring 4 x 0.972 MCUs a microsecond, so
the four streams of an engine may carry on average at most about 101 symbols an
MCU at 850 MHz (4 x 0.972 x (2 x 101 + 16) = 848 cycles a microsecond), that is
at least 3.05 bits a symbol at 300 Mb/s, and about 120 symbols an MCU (2.56
bits a symbol) at 1.0 GHz. The average counts over any 1.9 us, the time that
the 71 bytes left in the buffer hold. Denser streams can overflow a buffer even
when paced, as can traffic that breaks the rule or a frame store that holds off
the writes. The packet is then dropped as above and the stream resynchronizes
at the next frame start.

Stream format
-------------

A stream is intra-only DCT in 4:2:2 with 8-bit samples. A frame of W x H MCUs
(W even, 2 to 120; H 1 to 135; 120 x 135 for 1080p) is coded MCU by MCU in
raster order. An MCU is 16 x 8 pixels and holds the blocks Y0 (left), Y1
(right), Cb and Cr, each 8 x 8. A block is coded as in the baseline sequential
mode of ISO/IEC 10918-1, without byte stuffing or markers:

* a DC code from the DC table of the block's class, followed by a magnitude of
  S bits (S at most 11); the value is the difference to the DC of the previous
  block of the same component (Y, Cb or Cr), which starts at 0 in every frame.
  The DC sum is kept as 12 bits two's complement and wraps;
* AC codes from the AC table of the class, each a run/size byte RS followed by
  S magnitude bits (S at most 10). RS = 0x00 ends the block (EOB), RS = 0xF0
  skips 16 zeros (ZRL), and any other byte skips R = RS >> 4 zeros and places a
  coefficient. The block also ends when position 63 is filled. A ZRL that ends exactly at position 63 also ends the
  block.

Bits are taken most significant first. A magnitude of S bits with its first
bit 0 stands for the value minus 2^S - 1. The payload of a frame ends after its
last MCU, padded with ones to a byte.

The engine raises a decode error for a code that matches no code of the table,
a DC size above 11, an AC size above 10 or 0x?0 other than 0x00 and 0xF0, a
coefficient or ZRL past position 63, and a frame whose payload ends before its
last MCU. On an error the stream's sync flag clears, the error is counted and
an abort quad is sent. Payload after the last MCU, up to the frame end, is
skipped.

Only zig-zag positions 0, 1, 2 and 4 are kept. Each is multiplied by the
quantizer entry of its position and class and clamped to -2,048 to 2,047.

Huffman tables and context
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has four canonical Huffman tables: 0 DC luma, 1 AC luma, 2 DC
chroma and 3 AC chroma. A table is given as in ISO/IEC 10918-1, by the number
of codes of each length from 1 to 16 and the list of symbol values in code
order. A DC table has at most 12 symbols and an AC table at most 162. A table
must not hold the code of all ones of any length.

The context of a stream is 16 words of 256 bits, written and read through the
context window. Byte b of a word is bits 8b + 7 to 8b.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 10
     - symbol values: byte i of the 348-byte list is byte i mod 32 of word
       i / 32. Table 0 starts at byte 0, table 1 at 12, table 2 at 174 and
       table 3 at 186.
   * - 11
     - counts of tables 0 (bytes 0 to 15) and 1 (bytes 16 to 31); byte L - 1
       of a table is its number of codes of length L
   * - 12
     - counts of tables 2 (bytes 0 to 15) and 3 (bytes 16 to 31)
   * - 13
     - quantizer entries, unsigned: bytes 0 to 3 luma positions 0, 1, 2, 4;
       bytes 4 to 7 chroma positions 0, 1, 2, 4; the rest zero
   * - 14
     - decoder state, owned by the engine and set up at every frame start
   * - 15
     - spare

Write words 0 to 13 while the stream is disabled and its engine has released
it. The engine reads them at every switch to the stream. A table whose counts
give more codes than its lengths allow, or more than 12 or 162 symbols,
decodes to unspecified values, but the engine still ends every block and never
hangs.

Output format
-------------

Each block becomes 2 x 2 pixels. With F(v,u) the dequantized coefficients and
sx, sy = +1 for x, y = 0 and -1 for x, y = 1, pixel (y, x) of the block is::

   p = clamp(128 + ((32 F(0,0) + 29 sx F(0,1) + 29 sy F(1,0)
                     + 26 sx sy F(1,1) + 128) >> 8), 0, 255)

where >> is an arithmetic shift. The weights are the mean of the 8 x 8 inverse
DCT's basis functions over each 4 x 4 quarter, times 256.

An MCU gives four pixels of each of two output lines. Each line is one 64-bit
word of UYVY: bits 7:0 Cb(y,0), 15:8 Y0(y,0), 23:16 Cr(y,0), 31:24 Y0(y,1),
39:32 Cb(y,1), 47:40 Y1(y,0), 55:48 Cr(y,1), 63:56 Y1(y,1), where y is the
line in the MCU and Y0, Y1, Cb, Cr name the blocks.

MCU (x, y) of a frame lands in output lines 2y and 2y + 1 at byte 8x. The line
at byte offset 8x lies at ``BASE + line * PITCH + 8x``. A segment is MCUs 16k
to 16k + 15 of one MCU row (fewer at the end of a row) and is written as one
INCR burst of 16-byte beats for each of its two lines, line 2y first. A burst
that would cross a 4 KB boundary is split there into two bursts. Each burst has
AWSIZE 4, AWBURST INCR, AWCACHE 0011, AWPROT 000, AWID 0 and all strobes set.
At most four bursts are outstanding. A response other than OKAY is counted in
AXI_ERR_COUNT and its code kept in AXI_ERR_RESP. BASE and PITCH, multiples of
16, are taken with W and H at each frame's first quad. A stream's segment is written to its
bank only after the master has read the segment before it.

Registers
---------

Registers are 32 bits wide at byte addresses. Reserved bits read 0 and ignore
writes. An address that names no register, an unaligned one included, reads 0
and ignores writes. Every count is 16 bits wide and saturates at 65,535. A
write clears it, and an event in the same cycle as the clearing write counts
afterwards as 1.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x54444543
   * - 0x004
     - VERSION
     - RO
     - bits 31:16 = 1, bits 7:4 = layout revision (0 up to release 2.0, 1
       in release 2.1, 2 in release 2.2, 3 in release 2.3, 4 in release
       2.4, 5 in release 2.5), bits 3:0 = ENGINES
   * - 0x008
     - AXI_ERR_COUNT
     - RW
     - bits 15:0, responses other than OKAY; a write clears it
   * - 0x00C
     - AXI_ERR_RESP
     - RO
     - bits 1:0, the last response other than OKAY
   * - 0x400 + 0x100 c + 4 w
     - channel window
     - RW
     - word w of channel c's register map below
   * - 0x800 + 0x10 g
     - BASE[g]
     - RW
     - frame base address of stream g (bits 3:0 read 0)
   * - 0x804 + 0x10 g
     - PITCH[g]
     - RW
     - line pitch in bytes, bits 15:4
   * - 0x808 + 0x10 g
     - CFG[g]
     - RW
     - bit 0 enable, bits 14:8 W, bits 23:16 H
   * - 0x80C + 0x10 g
     - FRAMES[g]
     - RW
     - bits 15:0, frames whose last burst has its response; a write clears
       it

Stream g = 8c + s is stream s of channel c. The map addresses eight streams a
channel, as built with ENGINES = 2. A build with three engines needs a wider
stream field in the channel map and in CTX_ADDR. A write to CFG[g] is passed on to
the channel. A write that changes W or H of a stream that was enabled before
the write keeps the old W and H and applies only the enable bit.

Channel register map (word index w in the window):

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - Word
     - Name
     - Access
     - Content
   * - 0x00 + s
     - STREAM_CFG[s]
     - RO through the top's window. The top writes word s over the control
       bus.
     - the channel's copy of CFG[g], with the same rule for W and H
   * - 0x08 + s
     - STREAM_STATUS[s]
     - RO
     - bit 0 in sync, bit 1 busy (the engine holds the stream), bit 2 frame
       open (from the engine's first switch to the frame until its last MCU
       or until the frame is abandoned), bits 15:8 buffer words in use (whole
       words of packets received to their last byte and not yet freed or
       discarded, the partial word of a frame-end packet included)
   * - 0x10 + s
     - DROP_COUNT[s]
     - RW
     - packets dropped in sync, 16 bits; a write clears it
   * - 0x18 + s
     - ERROR_COUNT[s]
     - RW
     - decode errors, 16 bits; a write clears it
   * - 0x20 + s
     - FRAME_COUNT[s]
     - RW
     - frames decoded to their last MCU, 16 bits; a write clears it
   * - 0x28
     - CTX_ADDR
     - RW
     - bits 3:0 context word, bits 6:4 stream
   * - 0x29
     - CTX_CMD
     - RW
     - write bit 0: commit the staging register to the context word; write
       bit 1: load the staging register from it. Read: bit 0 busy, bit 1
       the last commit was refused
   * - 0x2A
     - LANE_BAD
     - RW
     - malformed packets, 16 bits; a write clears it
   * - 0x2B
     - LANE_CUT
     - RW
     - packets cut by ``sop`` or reset, 16 bits; a write clears it
   * - 0x2C + e
     - PERF[e]
     - RW
     - engine e: bits 7:0 largest symbol interval, bits 23:16 largest switch
       time, in cycles; a write clears it
   * - 0x30 + i
     - CTX_DATA[i]
     - RW
     - bits 32i + 31 to 32i of the staging register

A CTX_CMD write is acknowledged only once its access is done, so the busy bit
reads 0 to the host. A commit is refused, and leaves the context unchanged,
while the stream is enabled or busy. Neither a commit nor a refusal changes the
staging register. A load is always performed, and the state word of an active
stream may be stale.

PERF counts, for each engine, the largest number of cycles from the retiring of
one symbol to the retiring of the next (2 at one symbol every two cycles)
that it retires from one stream while that stream's payload is available and
its blocks are accepted, and the largest number of cycles in which it retires
nothing because of a stream switch. Cycles between MCUs, such as a wait for a
segment credit or for a frame end, are not counted, nor the cycle that such a
symbol at a frame's end waits.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Context commit while the stream is enabled or busy
     - refused, CTX_CMD bit 1 set, context unchanged
   * - Context access against the decode loop
     - waits for a cycle that the loop leaves free, at most 2 cycles
   * - Demux write and engine read on one payload buffer
     - the write goes first; the engine reads in the next cycle
   * - Two channels writing one tile-line bank
     - round robin among the four channels and the AXI master's read
   * - CFG write disabling a stream whose frame is open
     - the engine abandons the frame at once, whatever stream it is
       decoding; the abort quad leaves the engine and the stream is released
       at most 9 core cycles after the write's ``csr_ack``, and the quad
       reaches ``quad_data`` at most 14 cycles after it, later if quad
       backpressure holds it; no state is saved
   * - Loss of sync or a disable in the cycle in which the engine starts a
       switch to the stream, whose frame is open
     - the switch goes on and the engine then abandons the frame without
       decoding an MCU of it; the abort quad leaves the engine 9 core cycles
       after the switch decision, later if a context access or quad
       backpressure holds it
   * - Loss of sync or a disable after the frame's last symbol has been
       issued, that is from the cycle in which the last symbol issues (T-1,
       with T the cycle in which it retires) until the stream is released
     - the frame is complete: all its quads are sent, FRAME_COUNT counts it,
       the stream is released as after any complete frame, and no abort quad
       is sent; a loss at T-2 or earlier cuts the frame, which ends in an
       abort quad and is not counted (release 2.1; up to release 2.0 a loss
       at T-1, T or T+1 also completed and counted the frame, but an abort
       quad of the stream followed it)
   * - Loss of sync within a cycle of a decode error of the stream
     - as the error alone: one abort quad, ERROR_COUNT counts the error once
       and FRAME_COUNT does not count the frame
   * - Register access during a core reset
     - not acknowledged until the core domain has left reset, then performed.
       An access that the core domain has taken when its reset starts may
       instead be performed before the reset. The reset clears what a write
       set, except that a committed context word is kept. A write performed
       before the reset is not performed again after it, and a read returns
       the register's value. Each request is acknowledged once, however long
       the master holds ``reg_req``.
   * - Register access during a cfg reset
     - the master keeps ``reg_req`` low; a request that has reached the core
       domain completes there, and its acknowledge is lost; a new request is
       taken once that acknowledge has fallen
   * - Register access during a lane reset
     - performed as usual

Resets
------

Each reset is asynchronous at its pin and is synchronized into every clock
domain that it reaches. Hold each one low for at least 50 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - Clears the demux, buffers' pointers, sync flags, engines, dequantizer,
       assembler, crossbar, banks' state, AXI master, and the register block
       (all registers to 0), and both pointers of each lane FIFO. The lanes are
       ignored until it ends. AXI valid outputs fall at once; the frame store's
       port is reset with it. Every stream is left disabled. The context
       memories keep their contents. A context commit that the reset meets
       before the channel has written the word is performed after the reset
       instead, with CTX_ADDR and the staged words cleared.
   * - ``rx_rstN_n``
     - Clears lane N's capture flops and both pointers of its FIFO. A packet
       in flight on the lane is cut and dropped by the demux. A packet of
       which only the first byte has arrived when the reset starts may be
       lost without a count. Other lanes and the decoding of data already in
       the buffers go on.
   * - ``cfg_rst_n``
     - Clears the register port's front end. Registers keep their values.

A lane is taken up again at most 8 ``rx_clk`` cycles after the rising edge of
``rx_rstN_n`` or ``core_rst_n`` at its pin, whichever rises later. A packet
whose ``sop`` comes within those 8 cycles is either taken whole or dropped
whole, and every packet that starts later is taken. A packet cut by a core
reset is not counted, because the core reset clears the counters.
