Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each finding below was shown with a
failing case. The table gives the fix now in the specification and the test or
run that covers it. Channel runs are those of the channel testbench
(``+test=NAME``), and top runs those of the top-level testbench. No requirement
was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Column 1 of a mosaic has base 960 and pitch 3,840. Line 4, segment 0
       starts at 0x3FC0 and its 8 beats run across 0x4000.
     - serious
     - The master splits a burst at a 4 KB boundary. BASE and PITCH are
       multiples of 16 and taken at the frame's first quad.
     - top ``mosaic`` (the slave fails on a 4 KB crossing); model self-test
   * - R2
     - Full tables and 16-bit limits of four tables and the state need about
       18 words, against 16.
     - serious
     - Code counts are stored (2 words) and limits derived at a switch. Fixed
       map of 11 symbol words, 2 count words, quantizer, state and spare.
     - channel ``tables`` (162-symbol AC tables in all four tables)
   * - R3
     - With one table's limits in flops, the 8 table changes of an MCU cost at
       least 3 cycles each, a symbol gap of 5 or more.
     - serious
     - All four tables' limits in flops, table select updated in cycle B.
     - top ``workload``, FIGURE symbol_interval_cycles
   * - R4
     - Lane pins on the notch's vertical edge are unreachable when ``u_chan0``
       abuts it, since M2, M4 and M6 are blocked and M7 runs along the edge.
     - serious
     - A 12 um top-level strip between ``u_chan0`` and the edge.
     - top floorplan check; routed top with every lane pin connected (routing
       and LVS of the top's sign-off)
   * - R5
     - Pointers reset from one side only: an rx reset with both pointers at 9
       replays entries 9 to 15 as a phantom packet. A core reset alone lets the
       lane fill the FIFO.
     - serious
     - Each side's reset is synchronized into the other, both pointers stay
       clear until both sides are out of reset, and the demux drops a cut
       packet.
     - channel ``resets``, ``reset_min``, ``reset_sweep``
   * - R6
     - After an error a stream waits for a frame start while its buffer fills,
       and the frame-start packet is then dropped for good. A stream enabled in
       mid-frame resumes from a stale state word.
     - serious
     - Per-stream sync flag; a frame start is taken into an emptied buffer;
       state set up at frame start; payloads of at most 1,024 bytes.
     - channel ``errors``, ``drops``, ``resync``
   * - R7
     - A cut frame leaves a partial MCU and segment that block the channel's
       quad path and its 8 streams. The two engines' blocks interleave.
     - serious
     - Abort quad and frame-start flag; one assembler slot per engine; an
       abort discards the stream's partial MCU and segment.
     - top ``abort``
   * - R8
     - With single-buffered segments a late stream's MCU waits about 400
       cycles at the assembler and stalls both engines.
     - moderate
     - Segment credit per stream; the scheduler skips a stream without one.
     - top ``workload`` and ``contention``
   * - R9
     - The core_clk budget closed only without OCV: 599 ps of insertion and
       133 ps of derated skew.
     - moderate
     - Budget of 230 +- 15 ps in the partition and 260 +- 5 ps to the partition
       pins, top sinks at 490 +- 20 ps, measured with 5% derates at SS.
     - ``make checks`` (core_clk across the hierarchy on the routed top)
   * - R10
     - A core reset alone abandons open bursts while the frame store still
       waits for beats.
     - serious
     - ``core_rst_n`` is also the frame-store port's ARESETn.
     - top ``core_reset``
   * - R11
     - ENGINES = 3 puts 12 streams in a 256-word bank.
     - moderate
     - Banks scale as 2 x ENGINES.
     - synthesis macro count at ENGINES = 2
   * - R12
     - The kit's SRAM models OR their writes, and one is an empty stub.
     - moderate
     - The project's own macro models; assembly registers in the demux; a
       staging register for context writes.
     - every run on the project's models
   * - R13
     - Quantizer entries read at dequantization can belong to the next stream;
       the state save can miss the last DC.
     - moderate
     - Entries travel with each block; the save waits for DPCM.
     - channel ``tables`` (a different quantizer on every stream, switches
       at MCU boundaries)

Second review
-------------

A second reading of the plan and the requirements gave four more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A bit error decodes as valid codes, so the engine reaches the end of a
       frame's payload in mid-MCU. No error is raised, the engine waits or
       reads the next frame as the old MCU, and the other streams overflow.
     - serious
     - The frame end is marked in the buffer. Running out of payload before
       the last MCU is a decode error with an abort quad. Payload after the
       last MCU is skipped.
     - channel ``errors`` (truncated frames, one of them built so that the
       bits past its end decode as valid MCUs); top ``abort``
   * - S2
     - Two 1,024-byte packets of one stream back to back at 832 bytes held
       overflow its buffer, with the average rate still legal.
     - serious
     - The interface states a pacing rule (a bucket of one packet filled at
       300 Mb/s) and the service bound behind it; a stream is served at
       least once in 2,000 cycles.
     - channel ``resync`` (two 1,024-byte packets of one stream at the
       pacing limit)
   * - S3
     - After a loss of sync a new frame can overwrite the buffer while the
       engine still reads the old MCU, or its state is saved for a stream
       that is in sync again.
     - serious
     - On any loss of sync the engine abandons the frame without a state
       save and sends an abort quad. The demux takes a frame start only after
       the engine has released the stream.
     - channel ``resync``
   * - S4
     - A level ``seg_free`` is still high after the MCU that fills a segment,
       so the next frame's base can be taken before the old frame's last
       segment is written.
     - serious
     - A segment credit replaces the level. The engine spends it at a
       segment's first MCU and the top returns it once the master has read the
       segment. Each segment's address is computed when it completes.
     - top ``frame_switch``
