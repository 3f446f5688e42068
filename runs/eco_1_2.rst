Release 1.2 ECO
===============

Release 1.1 carried a fault of the engine. A stream that lost sync in the core
cycle in which the scheduler started a switch back to it was not abandoned at
once. The ``lost`` branch of the stream state cleared ``frame_open`` in that
cycle while the switch loaded the stream, so ``stop``, which needs the frame
open, never rose. The engine sent the abort quad, decoded one more MCU of the
abandoned frame, and when that MCU was the frame's last, FRAME_COUNT counted
the frame and the stream's next frame was lost. Release 1.2 fixes it by a
functional ECO on the routed 1.1 partition. ``rtl/``, ``constraints/`` and the
1.1 layout scripts are unchanged, so ``make`` still rebuilds the 1.1 databases.

Choice of fix
-------------

Two one-line changes had been tried on a copy of the RTL. Both give the
interface's rule, an abandoned frame with no MCU decoded after its abort quad.
Their timing differs, and so does their reach.

.. list-table::
   :header-rows: 1

   * - Change
     - Path that it lengthens
     - Placed slack on the 1.1 layout, SS
   * - ``ready`` gated by the live ``strm_sync``
     - cycle A: the demux's sync flop through ``ready``, the next-stream
       search and ``switch_start`` into the scheduler, the context SRAM and
       the bit reader
     - 205.0 ps from ``sync_q`` today (engine 0); the live flag reaches the
       engine 133 ps after ``sync_q``'s output (445.7 against 312.7 ps), so
       about 72 ps would be left
   * - no abandon in the cycle in which a switch to the stream starts
     - the scheduler's ``switch_start`` and ``switch_target`` into the
       enables of ``frame_open``, ``abort_pending``, ``credit`` and
       ``seg_open``
     - 420.3 ps on the existing path through ``switch_start`` into
       ``frame_open[3]`` (from ``mark_pop[2]``)

The second change was chosen. The live sync was registered ahead of the
scheduler so that cycle A starts from flops, and the first change would give
most of that margin back. It would also miss a disable on the switch cycle,
because the enable falls a cycle before the sync flag: a scratch run of the
channel bench with ``STREAM_CFG`` cleared on the switch cycle decoded the extra
MCU with it and passed with the chosen change. With the chosen change the
stream is loaded and then abandoned through ``stop`` and ``finalize``, as a
current stream is. In directed runs the abort quad left the engine 9 cycles
after the switch decision, and no quad of the frame followed it. The interface
(*Requests that meet*) now gives this outcome, and those of a loss of sync at a
frame end and at a decode error. The reference model works per frame and has
no switch cycle, so it needed no change.

Patch and tests
---------------

``eco/rtl.patch`` changes the one condition in ``tdec_engine.sv``.
``eco/tests.patch`` changes the benches. ``make`` applies both to a copy of the
sources in ``build/eco/src`` and points the copy's design descriptions into it.

- The channel bench has a new run, ``switch_loss``. Stream 4's frame is saved
  open while stream 5 takes the engine, stream 4's sync is cut at a fixed
  cycle, and its row credit, returned one core cycle later each pass, starts
  the switch back. An anchor pass without a loss and a pass with the loss
  alone give the cycle of stream 4's first second-row quad and of its abort
  quad at the quad port, and the 17 passes are centred on them. Each pass reads
  at the ports which side of the switch the loss fell (which stream the engine
  serves first once the credits of streams 5 and 7 return together, and when
  the abort quad arrives), and the run fails unless the sweep saw both sides
  with one change between them. A window moved off the switch (a scratch run
  with the latency set to 40 cycles) fails with "the window has left the
  switch cycle". Every pass also checks that no quad follows stream 4's abort
  quad, the status and counters, and that the next frame resynchronizes and
  decodes.
- The top bench's ``switch_loss_exact`` is in its sign-off list.
- Both benches take a comma-separated test list, since the sign-off command
  allows twelve runs a bench. The new runs are ``+test=resync,switch_loss``
  and ``+test=switch_loss,switch_loss_exact +seed=1``.

``make bench-eco-1.1`` runs the two on the 1.1 RTL, where both fail, and
``make bench-eco`` runs both patched benches on the patch, where all 24 runs
pass:

.. code-block:: text

   -- tdec_chan_tb +test=resync,switch_loss
      still fails in 1 s (exit 1): ERROR: 313826.2 ns credit at 976+0: 4 quads of stream 4 follow its abort quad, the first stream 4 block 0 fs 0 abort 0 coef -704 0 0 0
   -- tdec_top_tb +test=switch_loss,switch_loss_exact +seed=1
      still fails in 1 s (exit 0): ERROR: FRAME_COUNT of stream 4 is 1 after its frame was cut on the switch back, expected 0 (31386000)

``make bench-top-misses`` still runs ``switch_loss_exact`` on the 1.1 RTL,
where it still fails.

Cones
-----

The partition is synthesized again from the patched copy, with register names
kept. ``flow/chan/eco_cones.py`` simulates the routed 1.1 netlist and the new
one on the same 327,680 random patterns (five biases), with equal values at
registers, macros and ports. The register inputs whose values differ are the
changed ones:

.. code-block:: text

   sinks compared 8970 over 327680 random patterns
   sinks changed 32
   cone gates 144
   routed nets read 158

They are ``frame_open``, ``abort_pending``, ``credit`` and ``seg_open`` of
all four streams of both engines, as the patch's condition predicts. Each cone
is copied down to registers, ports and nets whose values the routed netlist
already holds, which the copy then reads. A match by simulation is not a
proof: sign-off's ``equiv`` proves the patched layout against the new
synthesis, and ``rtl`` against the patched copy.

ECO stage
---------

``flow/chan/eco_patch.tcl`` starts from ``6_final.odb`` of 1.1, after its
clock leaf ECO. It takes out the fillers, locks every start cell and holds it
and every net outside the patch from repair, creates the 144 gates and their
nets, moves the 32 register inputs onto them, and removes the 80 gates left
without loads. It places each new gate at the middle of the cells that it
connects to and legalizes the new gates alone. At placement the new gates are
sized for 80 ps of setup, from the cells that the flow allows, which added 5
buffers on nets that the cones read. The 353 nets whose pins changed lose
their wires and are routed again incrementally, the router ends with 0
markers, and the fillers and supplies are put back. The stage then writes the
final database, DEF, netlist, SPEF, GDS and the views at SS, TT and FF, one
session a corner, and checks by the same simulation that the layout now
equals the patch at every register input. No flop was added, the clock tree
was not touched and no start cell moved or changed size.

.. image:: eco_chan_layout.png
   :width: 480

New cells are red and the removed gates blue (``make eco-picture``).

The top's layout does not change. Its 1.1 DEF is read against the patched
partition's abstract and written again, and its GDS is streamed again with the
partition's new GDS. A plain copy of the DEF is refused by sign-off's frozen
check as the start itself. The written DEF differs from the 1.1 file only in
the writer's comment line.

Bounds
------

The partition's configuration bounds the patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
     - Measured
   * - cells_added
     - 160
     - the 144 cone gates, and one sizing buffer for at most each of the 16
       register inputs of an engine
     - 149
   * - cells_removed
     - 80
     - the gates of the old register inputs left without loads, each listed
       under ``except``
     - 80
   * - cells_resized
     - 0
     - every start cell is held from repair
     - 0
   * - nets_rerouted
     - 500
     - the 433 nets whose pins differ between the two netlists, and a tenth
       more for neighbours that the detailed router moves
     - 473

The top's configuration keeps all that ``[frozen]`` offers and bounds all
three at 0.

Sign-off
--------

Both configurations ran whole in the clean ``make signoff`` of commit 18ef323
(``release_1_2.rst``):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 82 s
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 80 changes
   PASS  goals        7 of 7 items passed, 0 s
           pass cells_added: 149 (at most 160)
           pass cells_removed: 80 (at most 80)
           pass cells_resized: 0 (at most 0)
           pass nets_rerouted: 473 (at most 500)
   SIGNOFF PASS tdec_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       18 of 18 items passed
           pass netlist: 0 changes
           pass base_layers: 0 changes
           pass layer/M1: 0 changes  (and so on to M9)
   PASS  levels       1 of 1 items passed
           pass tdec_chan: build/signoff/tdec_chan_eco/report.json says PASS
   SIGNOFF PASS tdec_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proved the patched layout's netlist against the new synthesis and
``rtl`` against the patched copy, at both levels. The partition's M7 to M9 are
unchanged. The router rewired on M1 to M6, so those layers are not frozen.

Margins
-------

Before is the clean run of release 1.1 (commit 6d09510), after that of
release 1.2 (commit 18ef323). Own checks are those of ``make checks`` on each
hierarchy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1
     - 1.2
   * - Partition setup / hold, sign-off
     - 0
     - +95.4 / +12.3 ps
     - +95.4 / +12.3 ps
   * - Top setup / hold, sign-off
     - 0
     - +115.0 / +4.2 ps
     - +115.0 / +4.2 ps
   * - Flat func setup at SS, hold at FF
     - 0
     - +86.6 / +7.8 ps
     - +86.6 / +7.8 ps
   * - Flat shift hold at SS / FF
     - 0
     - +21.7 / +5.1 ps
     - +21.7 / +5.1 ps
   * - core_clk insertion / skew
     - 595 / 100 ps
     - 525.6 / 91.2 ps
     - 526.6 / 91.6 ps
   * - rx_clk insertion / skew, worst lane
     - 595 / 80 ps
     - 294.1 / 40.4 ps
     - 294.1 / 40.4 ps
   * - Lane pin-to-D spread at SS / FF
     - 30 ps
     - 8.9 / 7.4 ps
     - 8.9 / 7.4 ps
   * - Lane capture clocks
     - 25 ps
     - 0.1 ps
     - 0.1 ps
   * - Gray buses, delay / skew at SS
     - 1,000 / 150 ps
     - 147.2 / 35.3 ps
     - 147.2 / 35.3 ps
   * - Drop, partition / top / both
     - 1.0 / 2.0 / 3.0%
     - 0.45 / 0.99 / 1.44%
     - 0.45 / 0.99 / 1.44%
   * - SLVT, partition / top
     - 32%
     - 3.5 / 4.4%
     - 3.5 / 4.4%
   * - Partition cells placed / cell area
     - \-
     - 39,222 / 5,934.6 um2
     - 39,291 / 5,940.1 um2
   * - Partition wire / vias
     - \-
     - 378,890 um / 426,778
     - 381,732 um / 428,796
   * - Worst path through the changed logic, setup at SS / hold at FF
     - 0
     - 420.3 ps / \-
     - +106.5 / +29.9 ps

The 1.1 figure of the changed logic is the path through ``switch_start`` into
``frame_open`` that the fix extends. The 1.2 path runs from a context read
(``rd_out[55]`` of engine 0's SRAM) through the MCU-end logic and nine new
gates into ``seg_open[3]`` of engine 0. In a first trial without sizing, a
path of this kind had 6.7 ps, and the sizing at placement for 80 ps took it to
106.5 ps. Both figures come from the layout
timer with the stage's own extraction, not from sign-off, whose worst paths
lie elsewhere (the dequantizer's multiplier at +95.4 ps, as in 1.1). core_clk
insertion rose by 1.0 ps at the same SRAM clock pin of ``u_chan2``. The tree's
cells, places and sinks are those of 1.1 (frozen ``clock_tree``), so the rise
is in the extracted clock wires; which rerouted net caused it was not traced.

Not checked, or weak
--------------------

- The changed registers and the cut points of the cones come from random
  simulation (327,680 patterns), not a proof. A register input whose change
  the patterns missed would stay old; sign-off's ``equiv`` would then fail,
  and it passed.
- The equivalence checker could not name the changed registers itself. It
  gave no answer after 13 minutes on the 1.1 netlist against the patched RTL.
- The first trial of the stage let the placement repair buffer and rebuffer
  nets outside the patch with cells that the flow bars. The stage now holds
  every other net from repair and sets the flow's barred cells.
- The outcome of a loss of sync at a frame end was read from directed scratch
  runs on engine 0 with the cases ``chan_basic`` and ``chan_errors``. The abort
  quad that then follows a complete frame was not run at the top.
- The channel run ``switch_loss`` tells the side of the switch from the order
  in which the scheduler serves two streams. A change of scheduling policy
  would fail it even with a correct engine.
- The top bench's ``switch_loss`` sweep is still set by absolute time, with
  the weakness that ``mutants.rst`` lists. ``switch_loss_exact`` is a tuned
  reproducer: with the fix, its pass alone does not show that it hit the cycle.
