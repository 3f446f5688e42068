Release 2.3
===========

Release 2.3 repairs four faults of the 2.2 RTL (the specification's *Release
2.3: repairs*; the development build is recorded in ``repair_2_3.rst``). It
was built by one ``make signoff`` from a clean checkout of commit 44e79c8, with
the build folder an empty link to a cache folder outside the checkout. The run
laid out the 2.0 levels, whose ports, pins and outline the 2.3 sign-off
compares, laid out both 2.3 levels from their sources to GDS, proved them
against the 2.3 RTL, measured the clocks across the hierarchy, wrote the spare
tables and pictures, and ran the sign-off command on ``tdec_chan_fix`` and
``tdec_top_fix``. Both ended in SIGNOFF PASS. The hand-off views were written,
and ``make fix-checks`` then failed one check, the flat setup at SS against
the project's 25 ps floor, so ``make signoff`` stopped there after 105 minutes
(the partition's ``--release`` run and then the top's ran beside it). The
clock gate check and the power record were run next in the same checkout
(``make fix-gates fix-table``) and passed.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 99 s
   PASS  slack        42 of 42 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  bench        17 of 17 items passed, 550 s
   PASS  power        4 of 4 items passed, 625 s
   PASS  gatesim      24 of 24 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=6137.7 power_mw=62.885 setup_slack_ns=0.056627 hold_slack_ns=0.016788 logic_power_mw=5.1255
   SIGNOFF PASS tdec_chan_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 198 s
   PASS  slack        42 of 42 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        21 of 21 items passed, 912 s
         note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        8 of 8 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1664 s
   PASS  mutants      2 of 2 items passed, 3002 s
   PASS  drc          3 of 3 items passed, 3864 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=7203.1 power_mw=283.84 setup_slack_ns=0.068133 hold_slack_ns=0.009794 logic_power_mw=7.0241
   SIGNOFF PASS tdec_top_fix: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals are the locked ones of release 2.2: logic power at most 6.2 mW in
the partition (5.13 mW) and 11.0 mW at the top (7.02 mW), setup at least
+25 ps at every corner and mode (+56.6 and +68.1 ps), the die area and the
bench figures. The frozen items are ports, pins, pin order and outline,
against the 2.0 final layout of each level, with 0 changes. Both runs wrote
their figures to ``runs/signoff.csv`` (``--record``).

.. code-block:: text

   SIGNOFF PASS tdec_chan_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` passed on the partition with 30 checks, the record
included. Its run on the top began once the top's sign-off had ended and
passed every check that it reached, the last being mutants (4,447 s). It was
stopped while its DRC ran, to land the work within the session, so the top's
``--release`` check is not a pass and has to be run again.

The project's checks
--------------------

.. code-block:: text

   clock_tree core_clk insertion   539.1 ps  limit 595 ps  pass
   clock_tree core_clk skew         97.3 ps  limit 100 ps  pass
   flat_timing func  SS setup WNS     21.2 ps  TNS        0.0 ps  limit 25 ps  FAIL
   flat_timing func  SS hold  WNS     22.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS      9.8 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift SS hold  WNS     22.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      8.9 ps  TNS        0.0 ps  limit 0 ps  pass
   slvt_share tdec_chan   5.4 %  (2159 of 40134 cells)  limit 32 %  pass
   slvt_share tdec_top    4.8 %  (2244 of 46893 cells)  limit 32 %  pass
   ir_sum worst  1.66 % of 0.63 V  limit 3 %  pass
   outline gds: 0 shapes outside the L
   Result: 261 of 261 gates pass.
   Result: 62 of 62 gates pass.

Every other check of ``make fix-checks`` passed: lanes, Gray buses, the shift
exceptions of both levels, the four-state run, the scan shift of all ten
chains, the outline and the view comparison.

The failing path runs from the ``scan_en`` input into the scan enable pins of
``u_chan3``'s DROP_COUNT registers under their 1.0 ns max delay: 325 ps of
buffers at the top, to the partition farthest from the pin, and 604 ps of the
partition's own scan enable buffering, for 21.2 ps of slack. The path meets
its bound, and the sign-off command passes both levels. The partition is laid
out with no budget for the top's part of ``scan_en``, and its new layout
buffers the net more slowly than 2.2's, whose flat setup was +43.5 ps. The
miss stands in ``signoff/pending``. The fix is a ``scan_en`` budget in the
partition's constraints and a new partition layout, or a top ECO that feeds
``u_chan3`` sooner, each followed by both sign-offs and the checks again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 (a78c709)
     - 2.3 (44e79c8)
   * - Partition setup / hold, sign-off
     - +51.2 / +14.5 ps
     - +56.6 / +16.8 ps
   * - Top setup / hold, sign-off
     - +65.6 / +7.3 ps
     - +68.1 / +9.8 ps
   * - Flat func setup at SS / hold at FF
     - +43.5 / +7.1 ps
     - +21.2 / +9.8 ps
   * - Flat shift hold at SS / FF
     - +29.1 / +3.8 ps
     - +22.1 / +8.9 ps
   * - Logic power, partition / top
     - 5.07 / 6.51 mW
     - 5.13 / 7.02 mW
   * - Cells placed, partition / top
     - 38,841 / 46,127
     - 40,134 / 46,893
   * - core_clk insertion / skew at SS
     - 532.0 / 98.9 ps
     - 539.1 / 97.3 ps
