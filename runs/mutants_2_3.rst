Mutant survivors of the 2.3 partition
=====================================

The sign-off runs of ``tdec_chan_fix`` in the development build of release
2.3 and in the release run of commit 44e79c8 drew the mutants below from the
2.3 RTL and ran them against the 2.3 benches, with the same verdicts. Each
caught 28 of 30 in the whole draw and 14 of 20 in the control draw, the bar
being 26 and 14::

   signoff run signoff/tdec_chan_fix.toml --out build/signoff/tdec_chan_fix -j 8 --record

The same eight mutants survived the draw on the 2.2 RTL with the 2.2 benches
(``--only mutants`` on ``tdec_chan_lp``), under other numbers for the last two.
None of the 2.3 tests catches any of them. The command's own proof tried none
of them, because its prover cannot model the RTL's memory (``$mem_v2``), so
each was traced by hand on the 2.3 RTL. Every survivor was also built as a
hand-mutated copy of the sources and run through all twelve runs of the
channel bench with a trace of every quad transfer and every ``csr_ack`` with
its read data. All eight traces equal those of the unmutated RTL cycle by
cycle.

Five survivors change no output port in any cycle under any input, for the
reasons given below. Three are misses: two move an output by one cycle where
the interface fixes no cycle, and one shows only from a power-up state that
the command's runs never start from. No test was added for them, since a test
would have to fix a cycle that the interface leaves open or start from a state
that the bench cannot set.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 56

   * - Mutant
     - Draw
     - Change
     - Verdict
   * - 0
     - all
     - ``tdec_engine_limits.sv:67``, ``!unit_step[u][3]`` stuck at 1 in
       ``unit_run`` (engine 1)
     - no port changes. It differs only while a derivation unit runs step 8
       with ``high_settled`` low. A unit starts at step 0 on the word-11 load
       in cycle L and runs steps 0 to 7 in order, so step 8 comes at L + 9 at
       the earliest. Word 12 is read in the next cycle free of a context
       access, which is L + 2 at the latest, because a context access blocks
       the next one for two cycles and no decode cycle runs while switching.
       ``high_settled`` is therefore high from L + 4 until the next reset or
       clear, which clears the unit too.
   * - 8
     - all
     - ``tdec_lane_fifo.sv:70``, ``~wr_run_d1`` inverted in ``wr_clear``
     - miss. After a fall of ``wr_run`` the mutant clears the write pointer
       one lane edge early and stops clearing after that edge. No push
       happens while ``wr_run`` is low, so both pointers are 0 either way, and
       the early clear cannot reach the core side first, because the Gray
       pointer moves a full ``rx_clk`` period after ``wr_run`` falls and both
       cross by equal two-stage synchronizers. The two differ after reset only
       for a core reset of one lane cycle, far below the 50 ns minimum. From a
       power-up state with both run flags at 0 and a non-zero write pointer,
       the mutant never clears the pointer and loses lane data (9 of 12 runs
       fail in a four-state simulation). The command starts every register at
       1, where the mutant's clear fires, and the bench cannot set another
       start state.
   * - 94
     - control
     - ``tdec_engine.sv:258``, ``data_end_q`` stuck at 1 (engine 0)
     - miss. ``data_end_q`` only lets cycle A issue with fewer than 43 bits in
       the window once the frame's last word has been taken. Inside a frame
       the window never holds too few bits, since a stream is served with 53
       words, more than a worst-case MCU, and the prefetch keeps two words
       ahead. At a frame's end the mutant issues a cycle early with the same
       window, so the same symbols retire a cycle earlier. A sweep of 150
       frames held the issue 6 times, and the mutant sent the same 2,400 quads
       and register reads with the frame's last quad one cycle earlier. PERF's
       switch figure grows from 11 to 12 cycles on switches to a new frame,
       within the 16 that the interface allows. The payload-end check of 2.3
       does not use ``data_end``.
   * - 96
     - control
     - ``tdec_engine_limits.sv:149``, ``load_high`` stuck at 1 in
       ``pair_load`` (engine 0, table 3, pair 0)
     - no port changes. The pair also loads on the word-11 load in cycle L.
       The word-12 load at L + 1 or L + 2 rewrites all four registers of the
       pair with the same values in both designs, and nothing reads the pair
       before step 8 at L + 8. The code lookup is used only in decode cycles,
       which do not run while switching. With ``scan_en`` high every pair is
       clocked in every cycle in both designs.
   * - 99
     - control
     - ``tdec_engine.sv:529``, the case match of ``sw_op = !sw_fresh`` stuck
       at 1 (engine 0)
     - no port changes. On a switch to a new frame nothing differs. On a
       switch back to a saved frame the mutant makes one more read of word 14,
       tagged as none, in the cycle after the switch ends, and moves the
       switch step. The step is read only while switching and is cleared at
       the next switch, and the read data would be used only by a tag, by a
       context acknowledge (which needs a context access in that cycle, and
       then the extra read does not happen) or by a decode cycle (which needs
       the stream loaded, one cycle later).
   * - 101
     - control
     - ``tdec_engine.sv:203``, ``other_found`` stuck at 1 in the choice of
       ``switch_target`` (engine 1)
     - no port changes. ``other`` starts as ``current`` and changes only
       together with ``other_found``, so ``other_found ? other : current`` is
       ``other``.
   * - 103
     - control
     - ``tdec_engine.sv:170``, ``engaged`` stuck at 1 (engine 0)
     - miss. While the engine is idle no symbol is in flight, no MCU is open
       and no error is pending, and an open frame of the current stream is
       closing, so it takes no loss. The mutant's ``stop`` can rise only in
       the cycle after a frame's last symbol retires, if the stream lost sync
       in that cycle. The coefficient stage is then still busy, so the engine
       neither finalizes nor sends an abort quad, and only the next switch
       starts a cycle later. A sweep of 120 disables met that cycle once, and
       the next stream's quads came one cycle later with the same content.
   * - 104
     - control
     - ``tdec_engine_limits.sv:52``, ``high_settled`` reset to 1 (engine 1)
     - no port changes. It differs only in the cycle after a reset or clear.
       The same reset or clear stops both derivation units, so ``unit_run``
       is low in that cycle in both designs, and ``high_settled`` feeds
       nothing else. In the next cycle it takes ``high_present``, which is
       still 0.

The arguments for 0, 96 and 104 cover both engines, since the hand-mutated
copies change the limits module of both.

The lane FIFO, in which mutant 8 lies, was rewritten by release 2.2 with a
clock gate on each entry, enabled by a push to that entry. The draw holds no
mutant of those enables, so three were made by hand in copies of the 2.3
sources and run through the channel bench (``tools/run_bench.sh``). Each
failed all twelve runs:

.. list-table::
   :header-rows: 1

   * - Change to ``entry_load``
     - Runs failed
   * - entry select bit 0 inverted (the push writes the neighbouring entry)
     - 12 of 12
   * - every entry loaded on every push
     - 12 of 12
   * - entry 5 never loaded
     - 12 of 12

The top's draw in the same build (``tdec_top_fix``) is in the README's figures
and was not traced here.

The twelve channel runs took 23.2 to 28.8 s together in the command's
simulator, below its 40 s guide, so a test that a later release adds must
stay short.
