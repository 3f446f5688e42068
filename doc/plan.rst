TDEC specification
==================

TDEC is the compressed-stream thumbnail decoder of a multiviewer gateway. It
takes 32 intra-only DCT mezzanine streams (4:2:2, 8-bit, 1080p60, up to
300 Mb/s each) from four packet lanes, parses every symbol, keeps the four
lowest-frequency coefficients of each 8 x 8 block and turns them into a
480 x 270 quarter-scale tile per stream. The tiles go to the frame store over an
AXI4 write port, from which two 4 x 4 mosaics are built. The block is
implemented in ASAP7 at 850 MHz. Its ports, formats and registers are given in
the TDEC interface document. This document describes how the block works, its
floorplan and its clocking.

Structure
---------

The block has two levels. The channel partition ``tdec_chan`` is hardened once
and placed four times (``u_chan0`` to ``u_chan3``, instance N on lane N). The top
``tdec_top`` holds the partitions, the pixel path, the tile-line banks, the AXI
master and the register block.

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Memories
   * - ``tdec_chan``
     - lane receiver, lane FIFO, packet demux, payload buffers, two entropy
       engines with their schedulers, dequantizer, control-bus registers
     - 4 ``fakeram_256x128`` (payload), 2 ``fakeram7_64x256`` (context)
   * - ``tdec_top``
     - register slices, 2 x 2 inverse transform, MCU assemblers, crossbar,
       AXI4 write master, register port and register block
     - 4 ``fakeram_256x64`` (tile-line banks)

The number of engines per channel is the parameter ``ENGINES`` (1 to 3). Each
engine owns four streams, so a channel serves ``4 * ENGINES`` streams with
``2 * ENGINES`` payload buffers and ``ENGINES`` context memories, and the top
has ``2 * ENGINES`` banks. The block is built with ``ENGINES = 2``: 8 streams a
channel, 32 in all, and 28 SRAMs.

Channel pipeline
----------------

Lane receiver
~~~~~~~~~~~~~

Ten capture flops (data, valid and start of packet) sit as one cluster at the
lane pins on ``rx_clk``. They feed a dual-clock FIFO of 16 entries (a byte and
its start flag) with Gray-coded pointers, after "Simulation and Synthesis
Techniques for Asynchronous FIFO Design". The core side reads one entry a cycle
at 850 MHz, faster than the lane writes at 625 MHz, so the FIFO stays near
empty. Each side's reset is synchronized into the other side, and both pointers
stay clear until both sides have left reset. The receiver ignores
``lane_valid`` until then.

Packet demux
~~~~~~~~~~~~

The demux parses the 4-byte header, checks it and decides on the whole packet
before its first payload byte, because the lane cannot be held off. Payload
bytes are packed into 128-bit words in one assembly register per stream, since
no SRAM here has a write mask. A word is written when it is full and again at
the packet's last byte. A packet's words become visible to the engine, by a
committed write pointer, only at its last byte. A frame-end packet flushes the
partial word, so every frame starts on a word boundary, and pushes a frame-end
mark (the word pointer after the frame and the byte lane of its last byte)
into a queue of two per stream.

Each stream has a sync flag in flops. Reset, a disable, a decode error and a
dropped packet clear it. While it is clear the demux discards the stream's
packets until a frame-start packet arrives while the engine has released the
stream. That packet empties the buffer (the write pointer jumps to the
engine's read pointer) and sets the flag. The drop rules and their order are
those of the interface document.

Payload buffers
~~~~~~~~~~~~~~~

Buffer k holds streams 2k and 2k + 1, 128 words (2 KB) each. Engine e reads
only buffers 2e and 2e + 1. The demux writes at most one word in 16 cycles and
wins a conflict. The engine keeps two words of prefetch, so the lost read cycle
never stalls its loop.

Stream scheduler
~~~~~~~~~~~~~~~~

Each engine serves its four streams round robin and switches only at an MCU
boundary. After every MCU it moves to the next ready stream, or stays where no
other stream is ready. A stream is ready when it is enabled and in sync, holds
its segment credit or is inside a segment, and holds either 54 words or a
pending frame-end mark. 54 words cover the worst MCU, 4 x (27 + 63 x 26) =
6,660 bits, from any bit of its first word. Below that threshold a stream holds
at most 53 words and a partial word, which leaves room for one 1,024-byte
packet. A switch saves the old stream's state word and loads the new stream's
state, quantizer and code-count words, and derives the table limits, in at most
16 cycles.

Entropy engine
~~~~~~~~~~~~~~

The context of four streams is one ``fakeram7_64x256``, 16 words a stream, with
the layout of the interface document. At a switch the engine derives, for each
of the four tables and each code length L, the left-justified limit (the first
code of length L + 1, shifted to 16 bits) and the value offset, and holds all
of them in flops, because the table changes at every block's DC and AC symbols.

The decode loop takes exactly two cycles a symbol, except that the first symbol
that finds fewer than 43 bits in the window once the frame's last word has been
taken waits one cycle more. In cycle A the 16 leading
bits of the bit window are compared with the limits of the table chosen by the
table-select register. The first length whose limit exceeds the window gives
the code length and, with the value offset, the address of the symbol value,
which is registered into the SRAM. In cycle B the SRAM word is read, the symbol
byte is selected, the window shifts by the code length plus the magnitude size
and is refilled from the prefetch words, and the table-select register is
updated from EOB, the run and the block count. Magnitude extraction, DPCM and
the keep decision for zig-zag positions 0, 1, 2 and 4 run in stages after the
loop. The state word is saved only after the last DC of the MCU has passed
DPCM.

A switch reads the count words 11 and 12 straight into the table flops, writes
the old stream's state word, then reads the new stream's quantizer and state
words (the state read is skipped at a frame start). Two derivation units work
two code lengths a cycle, so the luma tables are ready after 8 cycles and the
chroma tables 8 cycles later, before any chroma symbol can be reached. The
first symbol of the new stream retires 13 cycles after the switch decision.
The state word (word 14) holds the following fields. All other bits are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 57:0
     - bit window, next bit in bit 57
   * - 69:64
     - valid bits in the window (0 to 58)
   * - 73:72
     - next 32-bit chunk of the word at the read pointer
   * - 91:80
     - DC predictor of Y, 12 bits two's complement
   * - 107:96
     - DC predictor of Cb
   * - 123:112
     - DC predictor of Cr
   * - 134:128
     - MCU x of the next MCU
   * - 151:144
     - MCU y of the next MCU

A word is freed once its last chunk enters the window, because the saved
window carries its remaining bits. Payload bytes lie in a buffer word in
arrival order from bits 7:0 upwards.

A code that matches no length, a size out of range, a coefficient or ZRL past
position 63, or a symbol that runs past the frame's last byte, which the
frame-end mark gives, raises a decode error. The engine then sends an abort
quad, drops the stream without a state save and leaves it to resynchronize. A
stream that loses sync in the cycle in which a switch to it starts is loaded
first and then dropped in the same way, before any of its MCUs is decoded.
After the last MCU of a frame the stream is no longer busy, and the engine
frees each later word of the frame as it arrives until the frame-end mark. A
loss of sync meanwhile releases the stream without an abort quad. The stream
format has no byte stuffing or markers.

Dequantizer
~~~~~~~~~~~

One dequantizer serves both engines, round robin. It multiplies each kept
coefficient by the quantizer entry that travelled with its block, clamps it to
12 bits signed and sends one quad a block to the top. Backpressure stalls both
engines. The segment credit keeps it rare.

Top pipeline
------------

Each channel's quads pass a register slice at the partition pins and the 2 x 2
inverse transform with level shift and clamp. The MCU assembler has one slot
per engine, because the blocks of the two engines interleave, and one position
counter per stream. When the Cr block of an MCU arrives, the assembler emits
two 64-bit UYVY words, one for each output line. An abort quad discards the
stream's partial MCU and partial segment and returns the stream to its frame
start.

Stream s of channel c is stored in bank s mod 4 at address
{c, s / 4, line, word}. Each bank holds 8 streams of 32 words, one segment of
two lines of 64 pixels each. A round-robin arbiter per bank takes the four
channels and the AXI master's reads, and holds off an assembler that loses.

When a segment is complete its two bursts are queued with addresses computed
from the frame's own BASE and PITCH. The master writes each line as an INCR
burst of 8 beats (4 for the last segment of a 480-pixel line), splits a burst
at a 4 KB boundary, and returns the stream's segment credit once it has read
both lines. A mosaic column starts at 960 bytes in a 3,840-byte line, so the
split is needed in ordinary use.

The register port's request and acknowledge cross between cfg_clk and core_clk
by two-flop synchronizers. Address and data are held stable while the request
is high, so they are taken without synchronizers. Context words are written
through the channel's indirect window, a 256-bit staging register committed in
one SRAM write.

Throughput
----------

Each engine retires one symbol every two cycles, 425 Msymbols/s. A stream
switch costs at most 16 cycles. The two figures are measured by the engines'
PERF registers in the top-level testbench's workload run, which sustains all 32
streams. The frame store needs 32 x 480 x 270 x 2 bytes x 60 per second, about
500 MB/s, against the port's capacity of 6.8 GB/s at one beat in two cycles.
The master keeps no fixed beat rate. With all 32 streams and a slave that is
always ready it averages about one beat in 2.6 cycles inside a burst.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 1.176 ns
     - chip PLL, left edge
     - all partitions, the top's registers and banks
   * - ``rx_clk0`` to ``rx_clk3``
     - 1.600 ns
     - forwarded with each lane
     - lane capture cluster and FIFO write side of one partition
   * - ``cfg_clk``
     - 10.0 ns
     - control fabric
     - register port front end
   * - ``scan_clk``
     - 10.0 ns
     - tester
     - every register, in the shift mode

All four functional clocks are asynchronous to each other. A scan mux at the
``core_clk`` pin and one at the ``cfg_clk`` pin select ``scan_clk`` in the shift
mode. Each partition has its own mux on ``rx_clk``. In the shift mode
``scan_mode`` and ``scan_en`` are held at 1 and every register shifts on
``scan_clk``. Chains stay within one functional clock domain, so no lockup
latch is needed. Synchronizers and reset synchronizers are not on chains.

Every reset is asynchronous at its pin and is synchronized in each domain that
it reaches, with an asynchronous assert and a release after three edges. The
logic behind it resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. ``scan_mode`` holds every synchronized reset released, so
the chains shift through any reset state. A reset held for 50 ns spans at least
5 cfg_clk, 31 rx_clk and 42 core_clk cycles, which is more than any
synchronizer, pipeline or handshake in its reach needs.

Clock budget
~~~~~~~~~~~~

The statement limits core_clk insertion to 595 ps and skew across the
hierarchy to 100 ps, measured at the slow corner with extracted parasitics and
5% early and late derates. The budget gives each level its share.

.. list-table::
   :header-rows: 1

   * - Budget (SS)
     - Partition
     - Top
     - Limit
   * - core_clk insertion
     - 230 +- 15 ps from the partition pin
     - 260 +- 5 ps from the top pin to the partition pins
     - 595 ps
   * - core_clk skew
     - 30 ps inside
     - top sinks at 490 +- 20 ps
     - 100 ps
   * - rx_clk insertion
     - 150 ps
     - up to 250 ps for the longest lane
     - 595 ps
   * - rx skew and capture cluster
     - 80 ps and 25 ps
     -
     - 80 ps and 25 ps
   * - lane pin-to-D spread
     - matched inside
     - matched bundle, same buffers on all ten
     - 30 ps

The longest core path is 265 + 245 = 510 ps nominal, 536 ps with the late
derate. The widest spread is that late partition sink at 536 ps against a top
sink at 470 ps less the early derate, 447 ps, or 89 ps. The lane window is 420 ps either side of the
edge, so lane data and its clock are routed together and their delays differ
by much less than the window less setup, hold and uncertainty.

Floorplan
---------

A partition holds 4 ``fakeram_256x128`` (16.72 x 84.0 um) and 2
``fakeram7_64x256`` (33.25 x 46.8 um), 8,730 um2 of macros, and about 26,000
cells, first estimated at 4,000 um2 with scan and the table flops. At 54%
starting utilization that would be 23,600 um2, a square of about 154 um. The
first synthesis gave 28,976 cells, 5,051 um2 after the scan swap, and with
76 um2 of taps the partition needs 25,662 um2 at 54%. The outline is fixed at
a core of 160.164 x 160.110 um in a die of 162.324 x 162.270 um. All signal
pins are on one edge (the top edge in R0): the lane and rx pins at its right
end, and the quad, control, reset, clock and scan pins at its left end. The lane
cluster and FIFO sit at the right end, the demux and buffers across the middle,
the engines beside their context memories, and the dequantizer at the left end.
SRAM pins face the logic that uses them, and no macro is rotated by 90 degrees.

The top is an L of width W = (2a + 24) / 0.6 and height H = 2b + 12 for a
partition of a x b, with a notch of 0.4 W x 0.45 H at the upper right for the
packet engine. Derived from the fixed partition abstract this is a bounding box
of 581.040 x 336.420 um on the site and row grids, with the notch from
(348.624, 185.220) to the upper right corner. The L covers 160,332 um2. The 24 um are the 12 um channel between the
upper partitions and a 12 um top-level strip between ``u_chan0`` and the notch's
vertical edge, because lane pins on that edge need the horizontal layers that a
partition blocks.

Every shape of the top lies inside the L, because the notch is the packet
engine's and chip assembly holds each block's shapes to its outline. A standard
cell reaches past its row: its gate cut by 22 nm, its M1 rail by 9 nm (half of
18 nm), and the grid's via stacks from the rails to M5 by up to 23 nm. The
top's core is therefore inset from the die by one row height, 0.27 um, on every
side. That is also 5 sites, so the rows stay on both grids. The rows under the
notch floor end the same 0.27 um below it, at y = 184.950 um, and no row lies
beside the notch's vertical edge, since the strip between ``u_chan0`` and the
notch has none. This drops the row on the die's bottom edge and the row under
the notch floor, and shortens every row that reached the left or right edge: the
sites after tap insertion fall from 2,994,038 to 2,981,500 (0.4%). The
partitions keep their places on the die's edges, because each has its own core
inset 1.08 um in its die. Signal pins stay on the die's and the notch's edges,
inside the outline, as LEF pins are. The GDS draws the die's outline as the L,
and the notch's placement blockage, which is needed only while cells are
placed, is removed from the final database so that the GDS does not carry it.

.. list-table::
   :header-rows: 1

   * - Place
     - Content
     - Orientation
   * - upper row, left
     - ``u_chan1``
     - MX, pins face down
   * - upper row, against the notch's vertical edge
     - ``u_chan0``
     - MX, pins face down
   * - lower row, left (the L's corner)
     - top logic: register port and clock entry on the left edge, AXI master
       on the bottom edge, crossbar and banks between the partitions' pin ends
     -
   * - lower row, middle, under the notch's floor
     - ``u_chan2``
     - R0, pins face up
   * - lower row, right, under the floor
     - ``u_chan3``
     - R0, pins face up

The 12 um channel between the rows carries the pins of ``u_chan0``, ``u_chan1``
and ``u_chan2``, lane 1 and the quads of ``u_chan3``. The lane pins are on the
notch's inner edges in the packet engine's order: lane 0 above lane 1 on the
vertical edge, near the corner, and lane 2 left of lane 3 on the floor, each
above its partition's lane pins. Lanes 0, 2 and 3 reach their partitions in
under 60 um. Lane 1 crosses about 190 um of top routing to ``u_chan1``.

Partitions route M1 to M6 with their supply pins on M6. The top routes signals
to M7 and carries power on M8 and M9. The static drop limit of 3% is split into
1.0% in a partition and 2.0% in the top, because the drops of the two levels
add. Each level keeps SLVT cells at or below 32%.

Power grid
----------

Both rails enter the top from supply bumps on M9 and reach the partitions'
M6 supply pins through M8 and M7. The drop analysis runs at the slow corner's
0.63 V, so the top's 2.0% share is 12.6 mV. The grid is sized for 1.5%
(9.5 mV), which leaves a third of the share for the change of activity between
releases.

.. list-table:: Current at the workload, per rail
   :header-rows: 1

   * - Load
     - Power
     - Current
   * - each partition (its own sign-off run)
     - 54.8 mW
     - 87.0 mA
   * - each tile-line bank (stated 3.0 mW on top of its Liberty power)
     - 5.4 mW
     - 8.6 mA
   * - the top's own cells
     - 11.7 mW
     - 18.6 mA
   * - the block
     - 252.5 mW
     - 400.8 mA

Note that the stated power of a bank is added to what its Liberty view already
gives, so the banks count 2.4 mW each more than the statement asks. This only
raises the drop.

The drop analysis draws a partition's current from the middle of each of its
M6 supply pins. These are 30 straps a rail, 0.288 um wide, across the
partition's whole width, so each takes 2.9 mA at the partition's vertical centre
line. A strap of that width has 1.32 ohm/um, so every micrometre that the
current runs along it costs 3.8 mV. The first grid had M7 straps every 21.6 um,
9 to 13 um from the centre line, and M8 and M9 straps of 1.6 um every 21.6 um
(5.4 ohm/sq for each rail), and the top dropped 44.9 mV (7.1%). The grid below
takes the current up from the pins where it enters and spreads it over M8 and
M9 of low sheet resistance.

.. list-table:: Path from a bump to a partition's supply pin (resistances of the sign-off analysis)
   :header-rows: 1

   * - Part
     - Shape
     - Resistance
     - Drop at 2.9 mA a pin
   * - bump to M9
     - 16 um pad over two or three straps of its rail, fed along each
     - none (ideal source)
     - none
   * - M9, vertical
     - 1.7 um straps every 5.4 um a rail
     - 0.236 ohm/um, 1.27 ohm/sq
     - spread with M8, see below
   * - V8
     - 32 cuts at each M8 crossing
     - 0.20 ohm
     - under 0.1 mV
   * - M8, horizontal
     - 0.85 um straps every 2.7 um a rail
     - 0.47 ohm/um, 1.27 ohm/sq
     - spread with M9, see below
   * - V7
     - 77 cuts at each crossing of a partition's M7 strap
     - 0.11 ohm
     - 0.3 mV
   * - M7, vertical, over a partition
     - 0.544 um pairs every 5.4 um, one pair on the centre line
     - 0.74 ohm/um
     - 0.1 mV on VDD and 1.5 mV on VSS (M8 within 0.2 um and 0.8 um of
       the pins)
   * - V6
     - 28 cuts at each pin
     - 0.29 ohm
     - 0.9 mV
   * - M6 pin, from the centre line to the M7 strap
     - 0.344 um of 0.288 um strap
     - 0.45 ohm
     - 1.3 mV

M8 and M9 carry only power, so they cover about 63% of their area. M8 is
limited to 2.0 um by the technology, and a pitch of 2.7 um puts an M8 strap
within 0.2 um of every VDD pin and within 0.8 um of every VSS pin of both rows,
so little current runs along M7. Together M8 and M9 form a sheet of about 1.3 ohm/sq a rail, from
which the current of a partition's centre line (0.54 mA/um) is drawn. A sheet
estimate with the bumps below puts that spreading at 4 to 6 mV, so the
estimated drop at a partition is 7 to 9 mV.

The bumps are 16 um pads on a staggered lattice, with 43.2 um between bumps of
one rail and 30.5 um between a VDD and a VSS bump. Each row of partitions has
the lattice anchored on it, a VDD column 10.8 um left and a VSS column 10.8 um
right of the partitions' centre lines, so every centre line has bumps of both
rails within 12 um. No bump is over the notch. The lattice gives 84 VDD and 73
VSS bumps, 4.8 mA and 5.5 mA each on average. Their positions are listed in the
*TDEC integration* guide, and the sign-off configuration feeds each bump at
points 2 um apart on every strap of its rail under the pad.

The core grid counts its strap offsets from the core's corner, 0.27 um inside
the die's, so each offset is 0.27 um less than its position from the die's
edge. The straps therefore lie where they would over a core equal to the die,
and the bump lattice and the drop path above are unchanged. The straps end at
the core's edges, and the rails and their via stacks end with the rows, 0.25 um
or more inside the die's edges and the notch floor.

M7 is kept for signals over the top's own logic, the channels and the strip
under the notch, where its straps stay 21.6 um apart. A partition blocks M1 to
M6, so the top crosses it on M7 alone, and there the pairs every 5.4 um still
leave three quarters of the tracks. Over each bank M6 and M7 straps run every
5.4 um, and the bank's M4 pins join the M5 straps every 2.7 um.

1.0 GHz grade
-------------

Release 2.0 adds a second speed grade of the block: the same function at
``core_clk`` 1.0 GHz, in the release 1.2 outline with the same pins in the same
places, so that a chip can take either layout without a change of floorplan.
The other clocks, the lane window, the AXI and register port budgets, the
layers, the drop limits and the throughput goals are those of the 850 MHz
grade. The SRAMs' stated power scales with the clock, to 7.1 mW for a
``fakeram_256x128``, 5.9 mW for a ``fakeram7_64x256`` and 3.5 mW for a bank.

.. list-table::
   :header-rows: 1

   * - Item
     - 850 MHz grade
     - 1.0 GHz grade
   * - ``core_clk`` period
     - 1.176 ns
     - 1.000 ns
   * - partition ``core_clk`` ports, outside the partition
     - 470 ps (40%)
     - 400 ps (40%)
   * - top scan ports in the functional mode, outside the block
     - 300 ps
     - 300 ps
   * - RTL
     - release 1.2
     - release 1.2 and a register stage in the inverse transform

The grade's functional constraints are written from the 850 MHz ones by
``constraints/grade_sdc.py``, which changes only the period and the partition's
four ``core_clk`` port budgets. The shift mode is the same in both grades.

Register stages
~~~~~~~~~~~~~~~

Each path outside the symbol loop that missed the period at placement was to
get a register stage in RTL. The trial of the grade (*1.0 GHz grade: trial
through placement* in the run records) placed the release 1.2 RTL at 1.0 GHz.
The partition closed at +69.5 ps, its worst path being the dequantizer's
multiply into ``u_dequant.b_low``, so the partition keeps its RTL. The loop
paths closed in the layout as they are: the context SRAM address in cycle A at
+84.7 ps and the bit reader in cycle B at +79.8 ps. The top's worst functional
path was the inverse transform, from ``u_quad_slice.out_data`` through the
constant multiplies and the row sums into ``u_idct.even``, at +17.2 ps. The
grade registers the four scaled coefficients, so that scaling and the row sums
take a cycle each. The transform's output comes one cycle later, behind its
valid and ready. The interface and the reference model state no latency of the
top pipeline, so neither changes, and the release 1.2 benches pass unchanged
with ``core_clk`` at 1.0 ns.

Clock budget at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the budget of the 850 MHz grade (*Clock budget*): 230 +- 15 ps
in the partition, 260 +- 5 ps from the block's pin to the partition pins and the
top's registers at 490 +- 20 ps. The trees are built by the same settings. The
partition's tree came out with a spread of 29.0 ps, because the two leaves of
engine 1's quantizer clock gate sit 43 um from the gate on the far side of an
SRAM. The routed partition's clock ECO upsizes that gate from ``ICGx2`` to
``ICGx4``, which brings the partition to 221.5 to 242.1 ps (spread 20.6 ps).

Floorplan and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's partition has the 850 MHz outline. Its starting utilization in that
outline is measured, not held to a target: 54.1% at the floorplan and 55.0%
after placement, against 54.0% for the 850 MHz grade. The top has the same L,
partition places, banks, pins and power grid.

Spare cells
~~~~~~~~~~~

Each level of the grade carries spare cells for metal-only fixes, about 1% of
its cells. They are placed after global placement in clusters on a grid over
the core, away from every macro by a margin (10 um in the partition, 16 um at
the top, which keeps them out of the channel between the partition rows). Each
cluster holds 2 ``INVx2``, a ``BUFx4f``, 2 ``NAND2x1``, 2 ``NOR2x1``, an
``AND2x2``, an ``OR2x2``, an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, an
``AO22x1`` and 2 ``DFFHQNx1``, all LVT, and a ``TIELOx1`` that ties every input
low. The flops' clock pins are on the level's main ``core_clk`` net, so that the
clock tree reaches them. The gates and ties are ``dont_touch``. The partition
has 24 clusters (384 cells of 39,709 in release 2.0, of 38,841 in 2.2) and the
top 28 (448 cells of 44,116 in 2.0, of 46,127 in 2.2).
The place of a cluster below is the lower left corner of its cells, from the
die's lower left corner.

Release 2.1 used some of these spares (see *Release 2.1: metal-only
revision*). Releases 2.2 and 2.3 are laid out anew from RTL that holds the
2.1 changes, so their spares are all free again, and the tables below come
from the final layouts of 2.3. ``make signoff-2.2`` and ``make signoff-2.1`` write
the tables of their releases, 2.1's with the spares that it connects, under
``build/earlier``.

.. rubric:: Spare clusters of ``tdec_chan``

.. include:: grade_spares_chan.rst

.. rubric:: Spare clusters of ``tdec_top``

.. include:: grade_spares_top.rst

Release 2.1: metal-only revision
--------------------------------

Release 2.1 changes two functions of the 1.0 GHz grade in metal and via only.
Every cell of release 2.0 keeps its master, place and orientation, filler and
tap cells included, and only the wiring changes. The changes are made from the
spare cells above, and each level is rewired on its own layers: M1 to M6 in the
partition and M1 to M7 at the top. M7 to M9 of the partition and M8 and M9 of
the top do not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Logic
   * - ``tdec_chan``
     - A loss of sync or a disable after the frame's last symbol has been
       issued sends no abort quad (interface, *Requests that meet*)
     - each engine's ``lost`` flag of a stream is gated by ``!closing`` of
       that stream, 8 flags in all
   * - ``tdec_top``
     - VERSION bits 7:4 read the layout revision, 1 in release 2.1
     - bit 4 of the register read data is ORed with the decode of VERSION

The loss window is taken from the engine's state rather than from
``frame_end``, because the cone of ``frame_end`` starts at the context SRAM's
read data on the partition's worst path, where a metal-only change can resize
nothing. ``closing`` is set in the cycle after the last symbol retires. A loss
in the cycle in which that symbol issues stops the loop one cycle later, when
the symbol retires anyway, so the frame completes. ``lost`` is then low while
the stream closes, and the abort that release 2.0 raised from it in the cycle
after the retire is gone.

The RTL of release 2.1 is the grade's patched copy with the patch in
``metal/``. Its synthesis is the reference netlist for equivalence and is not
laid out. A spare flop is used only where a change needs state, and 2.1 uses
none, so the scan chains are those of release 2.0.

Release 2.2: power recovery
---------------------------

Release 2.2 is the function of release 2.1 at lower power, in the outline, pins
and pin order of release 2.0. Both levels are laid out anew from the 2.2
netlists on the 2.0 floorplan: macro places and orientations, power grid and
spare cluster grid. Register banks that hold their value in most cycles get a
clock gate from the project's wrapper (``tdec_clk_gate``), whose test enable is
``scan_en``, so that every gate passes the clock in shift. Each gate's enable
holds every condition under which its registers load, the synchronous reset
included, and the gated registers keep their names. The SRAM clocks are not
gated.

.. list-table:: Clock gates of release 2.2
   :header-rows: 1

   * - Level
     - Unit
     - Gates
     - Registers behind them
     - Enable
   * - ``tdec_chan``
     - ``u_regs``
     - 11
     - 576 (stream configuration, per-stream counts, lane errors, read data)
     - a write to the group, a count, or the reset
   * - ``tdec_chan``
     - ``u_dequant``
     - 5
     - 556 (input slots and the three pipeline stages)
     - a load of the slot or stage
   * - ``tdec_chan``
     - ``u_demux``
     - 17
     - 252 (header, per-stream marks and write pointers)
     - a header byte, a commit or release, or the reset
   * - ``tdec_chan``
     - ``u_lane_fifo``
     - 16
     - 144 (one FIFO entry each, on ``rx_clk``)
     - a push to the entry
   * - ``tdec_top``
     - ``u_regs``
     - 6
     - 2,381 (request, read data, base, pitch, configuration, frame counts)
     - a write of the field, a frame done, or the reset
   * - ``tdec_top``
     - ``g_chan[c].u_assembler``
     - 2 each
     - 956 each (block state and the output word)
     - a block taken, or a word loaded
   * - ``tdec_top``
     - ``g_chan[c].u_csr_slice``
     - 1 each
     - 71 each
     - a start or a control-bus request

In the partition the tree builder hangs each gate on the main tree, as it does
the engines' gates. At the top the trunk and the register tap of 2.0 stay, and
the gates need trees of their own. The layout clones each gate over parts of at
most 128 registers, so that the tree behind a gate stays one or two leaf levels
deep, and places each clone at the centre of its part (18 gates of the RTL
become 62). The gates hang on a branch of their own that leaves the trunk at a
fork ahead of the register tap, and each gate is padded until its registers
meet the free ones. The fork carries the tap's name, so the routed clock ECO
pads in front of both branches and moves them together. The crossbar's bank
input registers, the latest ``core_clk`` sinks, and the AXI master, which holds
the top's thinnest hold path, are not gated.

VERSION bits 7:4 read 2 in release 2.2 (VERSION 0x0001_0022). The benches of
2.1 pass on the 2.2 RTL and netlists with only that value changed. The benches
see ports only, so ``make power-gates`` also reads each gate's output toggles
from the sign-off workload's activity, and fails on a gate that pulses in more
cycles than its enable is high or in fewer than its busiest register changes.


Release 2.3: repairs
--------------------

Release 2.3 is release 2.2 with four faults of its RTL repaired, laid out anew
with the flows, floorplan, clock gate trees, outline, pins and pin order of
release 2.2. The interface states the repaired behaviour.

- An abort quad of a stream that the engine is not decoding goes into a free
  place of the block queue in any cycle in which no block is pushed, between
  the blocks of another stream's MCU if need be. The stream is released at
  most 9 core cycles after a disabling write's ``csr_ack``.
- A stream is not busy after its frame's last MCU. The engine frees the
  frame's later words as they arrive, and a loss of sync before the frame end
  releases the stream without an abort quad.
- The frame-end mark carries the byte lane of the frame's last byte, and the
  engine raises a decode error on the first symbol that runs past that byte.
  The 64 lane flops of the marks sit behind the demux's mark gates (316
  registers behind its 17 gates).
- The core's read data register is not reset, so that it holds while the
  register port takes it, and a read met by a core reset returns the
  register's value.

VERSION bits 7:4 read 3 in release 2.3 (VERSION 0x0001_0032).


Release 2.4: register port and scan enable budget
-------------------------------------------------

Release 2.4 is release 2.3 with the register port's handshake repaired across
a core reset, laid out anew with the flows, floorplan and clock gate trees of
release 2.2 in the outline, pins and pin order of release 2.0. The interface
states the repaired behaviour.

- The port passes a request to the core until the core acknowledges it, then
  withdraws it and holds ``reg_ack`` until ``reg_req`` falls. A new request
  goes to the core only after ``reg_ack`` has fallen and the core has dropped
  its acknowledge.
- A core reset keeps the core's acknowledge while the port's request is still
  up, and the request's synchronizer is left out of that reset. An access that
  the core completed before the reset is therefore not taken again as a new
  one after it.
- The partition's functional constraints keep 600 ps of the 1.0 ns bound of
  ``scan_en`` for the partition and leave 400 ps to the top, whose repeated
  branch reached the farthest partition pin in 325 ps in release 2.3. Every
  stage of the partition's flow reads them.

VERSION bits 7:4 read 4 in release 2.4 (VERSION 0x0001_0042).

Release 2.5: writes cut by a core reset
---------------------------------------

Release 2.5 is release 2.4 with the register block's handling of an access
that a core reset cuts repaired, laid out anew with the flows, floorplan, clock
gate trees and partition constraints of release 2.4 in the outline, pins and
pin order of release 2.0. A write performed before a core reset is no longer
performed again after it, so a context commit that the reset meets is
performed exactly once. The interface states the behaviour.

- The register block keeps two flags through a core reset until the request
  falls: the access has been forwarded, and its write has been performed. A
  local write is performed at its decode. A forwarded write is performed once
  the channel has acknowledged it, and the top's CFG copy is written then.
- After a reset that cut a forwarded write, the register block sends a probe,
  a read with bit 0 of ``csr_wdata`` set, and sends the write again only if
  the channel answers 0 and the write is not known to be performed. A local
  write known to be performed is acknowledged without being performed again.
  A read is performed again.
- The channel answers from a flag that it keeps through the core reset. It
  sets the flag when it takes a register write, when the engine writes a
  committed word and when the staging register takes a loaded word. It clears
  the flag when ``csr_req`` falls after ``csr_ack`` outside reset and when it
  takes an access that is not a probe. The engine holds a context write off
  in reset, so that a word is written only together with its acknowledge.
- A request that falls in reset keeps the channel's flag, so the answer stays
  right when the reset reaches the top one ``core_clk`` edge before the
  channel or after it. The probe after the reset then clears the flag.

A flag can still be left set when a cfg reset withdraws the request during the
core reset. If the next write forwarded to that channel is then cut by another
core reset before the channel has taken it, the write is acknowledged without
being performed.

VERSION bits 7:4 read 5 in release 2.5 (VERSION 0x0001_0052).
