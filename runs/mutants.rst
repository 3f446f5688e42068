Mutant survivors
================

The mutants check of the last whole sign-off runs left six survivors in the
draws of the channel and five in those of the top. Each one was traced to its
change in the RTL and held against the interface. The clock mux of the scan
clock survived at both levels because no run entered scan mode, and a
scan-mode capture in each bench now catches it. The other nine change no port
in any run of their bench. Three of them change no output under any input with
``scan_en`` low, three only break a reset or handshake rule of the interface
before they can show, two move an output by a cycle that the interface leaves
open, and one needs an abort placed on a single cycle of a stream switch. A
later run, ``test=switch_loss`` (below), places the abort on that cycle. The
drawn mutant still changes no output there, and the run found a fault of the
engine on the cycle before it.

Both checks were run again with the same draw::

   signoff run signoff/tdec_chan.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut_chan -j 4
   signoff run signoff/tdec_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut_top -j 4

Both ended in SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed. Coverage is unchanged: 100 % of lines and branches in the channel, and
100 % of lines and 99.705 % of branches (675 of 677) in the top.

Figures
-------

Before, from the last whole runs:

.. code-block:: text

   tdec_chan  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   tdec_chan  control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
   tdec_top   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   tdec_top   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

After:

.. code-block:: text

   tdec_chan  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   tdec_chan  control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)
   tdec_top   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   tdec_top   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught before
     - Caught after
     - Caught by
   * - tdec_chan
     - all
     - 27 of 30
     - 28 of 30
     - 16 by ``test=header_cut``
   * - tdec_chan
     - control
     - 17 of 20
     - 17 of 20
     - none added
   * - tdec_top
     - all
     - 27 of 30
     - 28 of 30
     - 17 by ``test=regmap``
   * - tdec_top
     - control
     - 18 of 20
     - 18 of 20
     - none added

Survivors
---------

Numbers are those of each level's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 9 17 20 30 24

   * - Level, draw, number
     - Place
     - Change
     - Why no run catches it
     - Answer
   * - tdec_chan, all, 0
     - ``tdec_engine_limits.sv:67``, engine 1
     - ``unit_run`` ignores ``high_settled``, so a unit no longer waits for
       context word 12 before step 8.
     - A switch reads words 11 and 12 in two context memory slots that only a
       host context access can separate. Such an access is followed by its
       acknowledge cycle and a wait cycle, so word 12 arrives at most two
       cycles after word 11 and ``high_settled`` rises by the fourth cycle,
       while the unit reaches step 8 in the ninth. Nothing else can stop a
       switch between the two reads.
     - Equivalent for every input. Keep text in the report.
   * - tdec_chan, all, 9
     - ``tdec_lane_fifo.sv:66``
     - ``wr_clear`` is high only in the first cycle after ``wr_run`` falls,
       one cycle earlier than designed, and not while it stays low.
     - No write can move the pointer while ``wr_run`` is low, so one clear
       leaves it at zero as a held clear does. The earlier clear still reaches
       the core side after the run flag, because both cross through equal
       two-stage synchronizers and the pointer moves a whole ``rx_clk`` period
       (1.6 ns, more than one ``core_clk`` period) later. The outputs differ
       only for a power-up state with a nonzero pointer and both run flags
       low, or for a run flag that is low for a single ``rx_clk`` cycle,
       which needs a core reset far shorter than the 50 ns of the interface.
     - Equivalent under the interface's resets. No test.
   * - tdec_chan, all, 16
     - ``tdec_clk_mux.sv:17``, lane clock mux
     - ``clk_scan`` inverted, so in scan mode the lane side runs on the
       falling edge of ``scan_clk``.
     - No run set ``scan_mode``.
     - Caught by ``test=header_cut``, which now ends with a scan-mode capture
       (below). LANE_BAD reads 0 in place of 1.
   * - tdec_chan, control, 94
     - ``tdec_engine.sv:250``, engine 0
     - ``data_end_q`` stuck at 1, so cycle A no longer waits for a full bit
       window.
     - A stream is served only with 54 words or its whole frame in the
       buffer, a 32-bit chunk is merged whenever fewer than 27 bits remain
       and the two-word prefetch keeps up with one symbol every two cycles.
       The window is therefore short only in the cycle after the last word of
       a frame is used. The mutant issues the same symbol from the same
       window one cycle sooner there, which changes only the cycle of a
       frame's last quads.
     - Not equivalent, but the interface fixes no latency. No test.
   * - tdec_chan, control, 96
     - ``tdec_engine_limits.sv:149``, engine 0, table 3, pair 0
     - The pair also loads at word 11, with the counts of table 1.
     - Word 12 follows at most two cycles later, as for survivor 0, and loads
       the pair again. Nothing reads it in between, since table 3 is read only
       by unit 1 from step 8, which waits for word 12, and by the lookup once
       ``table_ready`` is set.
     - Equivalent for every input. Keep text in the report.
   * - tdec_chan, control, 102
     - ``tdec_engine.sv:166``, engine 0
     - ``engaged`` stuck at 1, so an idle engine counts as holding its last
       stream.
     - An idle engine is neither loaded nor switching, so it issues no symbol
       and moves no pointer, and the next switch flushes the words that its
       prefetch reads meanwhile. A stream whose last MCU is done but whose
       frame end has not arrived still counts as open. If it loses sync then,
       the mutant abandons it through the engine's finalize path one cycle
       later than the idle path does. If that cycle is the one in which the
       frame-end mark arrives, the mark is taken and no abort quad is sent.
       Either outcome is allowed for a disable that meets the end of a frame.
     - Not equivalent. The difference is one cycle or a race that no rule of
       the interface decides. No test.
   * - tdec_top, all, 11
     - ``tdec_lane_fifo.sv:77``, channel 1
     - ``wr_push`` ignores ``wr_run``.
     - ``wr_run`` falls only in a lane reset, which clears ``cap_valid`` on
       the same edge, or in a core reset, which holds the read side in reset.
       While it is low, ``wr_clear`` holds the pointer at zero, except in the
       first cycle, whose extra write is cleared on the next edge. The word
       written is overwritten before any read.
     - Equivalent under the interface's resets. No test.
   * - tdec_top, all, 15
     - ``tdec_clk_gate.sv:10``, clock gate of channel 3, engine 1, table 0,
       pair 1
     - ``clk`` inverted at the gate's CLK pin, so the pair's registers load on
       the falling edge of ``core_clk``.
     - Their data and enable come only from ``core_clk`` registers and the
       registered read port of the context memory, so they hold through the
       cycle and the falling edge takes the value of the next rising edge.
       Nothing samples the pair in the half cycle between. The counts
       registers read the pair of the next step, never the one being written,
       and the lookup reads table 0 only once ``table_ready`` is set, after its
       last pair is written.
     - Equivalent for every input with ``scan_en`` low. Keep text in the
       report.
   * - tdec_top, all, 17
     - ``tdec_clk_mux.sv:17``, lane clock mux of channel 1
     - As 16 of the channel.
     - No run set ``scan_mode``.
     - Caught by ``test=regmap``, which now ends with a scan-mode capture on
       all four lanes. LANE_BAD of channel 1 reads 0 in place of 1.
   * - tdec_top, control, 98
     - ``tdec_regs.sv:138``
     - ``we``, ``addr`` and ``wdata`` follow the front end in every cycle,
       not only as a request is taken.
     - The front end holds them while ``host_req`` is high, which covers
       DECODE, FORWARD and ACK, and the decode and the control-bus start both
       use the value taken on the edge into DECODE. Only a cfg reset can drop
       ``host_req`` in a request. Then only ``we`` is read again, in FORWARD,
       for a read whose acknowledge the reset discards.
     - Equivalent under the register port's handshake. No test.
   * - tdec_top, control, 100
     - ``tdec_engine_limits.sv:94``, channel 0, engine 1, unit 1
     - ``rst || clear`` stuck at 0 for ``unit_busy`` and ``unit_step`` of
       unit 1, so a switch no longer stops that unit's derivation of table 1
       (luma AC) and table 3 (chroma AC).
     - ``test=switch_loss`` reaches the cycle that the change needs: in its
       pass 12 the new switch reads word 11 while the old derivation of unit 1
       is at step 7, which sets ``table_ready[1]`` 8 cycles early. Nothing
       reads it early. Every block starts with a DC symbol, whose lookup waits
       for ``table_ready[0]`` of unit 0, and unit 0 runs the new derivation in
       step with unit 1. So table 1 is complete before its first lookup, and
       table 3 before the first chroma DC lookup has passed.
     - Not caught, and equivalent under the engine's symbol order. The same
       change in unit 0 (luma DC) is caught by ``test=switch_loss``. Kept in
       the draw.

Every remaining survivor was also switched on in every run of its level's
bench with a monitor that printed, with its ``core_clk`` cycle, each quad
transfer and control-bus acknowledge of the channel, or each AXI address and
data beat and register acknowledge of the top. For all nine the printout
matches the unmutated runs line for line. The monitor is not part of the
benches, since it is bound into them.

Scan-mode capture
-----------------

Both benches now end one run with a capture in scan mode, where the lane side
must run on ``scan_clk``. The bench enters scan mode while the lane clock (at
the top, that of lane 1) is high, drives the first byte of a header for stream 9 with ``sop``, raises
``scan_clk`` once, returns the lane to idle and leaves scan mode with
``scan_clk`` still high. The other three header bytes then follow on the lane
clock. The header is malformed, so LANE_BAD must count it, and it can do so
only if the single ``scan_clk`` edge took the first byte. A lane clock mux with
an inverted scan input gives the lane side a falling edge at that point, and
its entry and exit edges take only the idle lane.

.. list-table::
   :header-rows: 1

   * - Bench
     - Run
     - Checked
   * - tdec_chan
     - ``test=header_cut``
     - LANE_BAD and LANE_CUT against the bench's own count of the lane
   * - tdec_top
     - ``test=regmap``
     - LANE_BAD of each channel is one above its value before

``scan_clk`` rises exactly once in each of these runs, because the design
descriptions give that clock no period and the bench check fails a clock with
no period that a run toggles. The check reads this as a clock that no run
toggles. At the top the core and cfg domains take the same edge, so the
register port, the AXI port and the lanes are idle around it.

The capture was shown to fail on the mutants it answers. With mutant 16
switched on, ``test=header_cut`` ends with::

   ERROR: 7715.7 ns LANE_BAD after a header started in scan mode (word 0x2a) reads 0x00000000, expected 0x00000001
   BENCH FAIL

and with mutant 17, ``test=regmap`` ends with::

   ERROR: LANE_BAD of channel 1 after a header started in scan mode (5a8) reads 00000000, expected 00000001 under mask ffffffff
   BENCH FAIL

Run time
--------

The top bench now reads its counters back with ``cfg_clk`` at the load
period of 2.5 ns, as it already wrote the set-up registers, and returns to 10
ns afterwards. This shortens every run that checks a case and leaves the
workload's cycle count at 24,957, since that count ends before the checks. A
run with ``+load_cfg_period_ns=10``, as the power run has, keeps 10 ns
throughout. The channel bench gained only the capture.

.. list-table::
   :header-rows: 1

   * - Level
     - Simulated time of all runs, before
     - After
     - ``rtl_simulation_s``, before (whole run)
     - After (this run)
   * - tdec_chan
     - 733 us
     - 733 us
     - 10.4 s
     - 8.0 s
   * - tdec_top
     - 365 us
     - 342 us
     - 40.4 s
     - 24.3 s

The wall-clock figures come from runs under different loads, since the whole
run ran other checks beside the bench, so only the simulated time compares
directly. Simulated time is summed from the rounded finish times in the logs,
so the channel's capture (about 0.2 us) does not show.

Sync loss across a switch
-------------------------

``test=switch_loss`` of the top bench (case ``top_switch_loss``) runs streams 4
and 5 on engine 1 of channel 0, one frame of each a pass, and then cuts the
next frame start of stream 4 by a new packet start, so that stream 4 loses
sync. The cut moves by at most one core cycle a pass: the lane and core clocks
meet every 200 core cycles, a lane cycle is 1.36 core cycles, and every second
pass shifts the lane by 4 lane cycles. Every MCU of stream 5 after its first
starts with a luma DC code of 9 or 12 bits. The run checks stream 5's bursts,
beats and counters against the reference and expects nothing from stream 4. It
takes about 1 s in the simulator.

A monitor, bound in for this study and not part of the bench, printed the
cycles that the 34 passes reached, with T0 the switch back to stream 4 and
``loss`` the first cycle in which the engine sees sync low:

.. list-table::
   :header-rows: 1

   * - Passes
     - Loss
     - Next switch to stream 5
   * - 0 to 10
     - T0 - 8 to T0 - 1
     - none, stream 4 is abandoned before its switch
   * - 11
     - T0
     - T0 + 27 (see the known miss below)
   * - 12 to 20
     - T0 + 1 to T0 + 6
     - T0 + 8, with word 11 read at T0 + 10 while the old derivation is at
       step 7
   * - 21 to 33
     - T0 + 7 to T0 + 15
     - T0 + 9 to T0 + 20

The change of mutant 100 in unit 0 was tried on a copy of the RTL and fails
the run at pass 12::

   ERROR: pass 12, cut 16 lane cycles after the frames at shift 0: frame 12 of stream 5 not written within 4 us, STREAM_STATUS 00000307 (15215000)
   BENCH FAIL

The drawn mutant is in unit 1. With it, the monitor shows ``table_ready[1]``
set at the word 11 read of pass 12 (core cycle 9687) instead of at cycle 9696,
and the first lookup of the new stream at cycle 9696 in both, after
``table_ready[0]``. The bench's output is the same line for line. Its
``mutants/runs/100.log.cmd`` of the sign-off run shows the last run that it
tried, ``test=workload``, passing.

The cycles were traced in the simulator. The run anchors its passes on a lane
clock edge after the register set-up, and the sign-off's own build of the bench
reaches that edge about 289 ns earlier, so its passes 11 and 12 finish at other
times than in the simulator. The mutants check builds the bench on its own
netlist, whose pass times match the simulator's within 2 ns. A change of the
switch or decode timing by more than about 7 cycles would move the window off
the needed cycles without any failure.

Known miss
~~~~~~~~~~

Pass 11 of ``test=switch_loss`` places the loss exactly on the switch cycle T0.
The engine then sends stream 4's abort quad and still decodes one more MCU of
the abandoned frame, whose quads the top discards. ``switch_loss`` passes
there, since its frames of stream 4 are longer. ``test=switch_loss_exact``
(case ``top_switch_exact``) uses 2-MCU frames, so that the extra MCU is the
frame's last, and then sends the next frame of stream 4. It fails on the RTL::

   ERROR: FRAME_COUNT of stream 4 is 1 after its frame was cut on the switch back, expected 0 (5755000)
   ERROR: frame 1 of stream 4 not written within 1 us, FRAME_COUNT 1, STREAM_STATUS 00000001 (6925000)

The switch to the stream starts on ``ready``, which uses the registered sync,
while ``lost`` of the same cycle (``tdec_engine.sv``, the abandon branch of the
frame state) already closes the frame. The switch goes ahead, the engine never
finalizes, and it decodes one more MCU. When that MCU is the frame's last, the
frame end counts the frame and pops the end mark of the next frame, which is
then never decoded. This breaks the rule of the specification that a loss of
sync abandons the frame at once. The RTL is frozen, so the run is listed in
``tb/top/known_misses.txt`` and run by ``make bench-top-misses``, not in the
sign-off bench list. Two changes, each tried on a copy of the RTL, make both
runs pass: no abandon on the cycle in which a switch to the stream starts, or
``ready`` gated by the live sync.

Release 1.2 closes the fault with the first change, as a functional ECO of the
partition (``runs/eco_1_2.rst``). Its configurations run ``switch_loss_exact``
in the top bench's sign-off list and a new channel run, ``switch_loss``, that
places the loss on the switch cycle. On the 1.1 RTL both still fail, and
``make bench-top-misses`` keeps running ``switch_loss_exact`` there.

Not done
--------

Survivors 94 and 102 of the channel and 100 of the top are still survivors.
``test=switch_loss_exact`` fails on the frozen RTL of 1.1, and the ECO of
release 1.2 closes the fault that it shows.
The gate-level runs were not repeated, so the scan-mode capture and the faster
counter reads have not yet run on a netlist. The keep entries for the three
equivalent survivors are not in the sign-off configuration.
