Release 2.5
===========

Release 2.5 makes a write that a core reset cuts be performed once (the
specification's *Release 2.5: writes cut by a core reset*; the development
build is recorded in ``repair_2_5.rst``). It was built by one
``make signoff`` from a clean checkout of commit b867811, with the build folder
an empty link to a cache folder outside the checkout. The run laid out the 2.0
levels, whose ports, pins and outline the 2.5 sign-off compares, laid out both
2.5 levels from their sources to GDS, proved them against the 2.5 RTL,
measured the clocks across the hierarchy, wrote the spare tables and pictures,
ran the sign-off command on ``tdec_chan_retry`` and ``tdec_top_retry``, wrote
the hand-off views, ran the project's checks with the clock gate check, and
wrote the power record. It ended with exit status 0 after 4,695 s. The
partition's ``--release`` run shared the machine with it from the end of the
partition's sign-off, and the top's ``--release`` run from the top's mutant
check on. The layouts, pictures, spare tables and power figures equal those of
the development build; only the power record's folder names changed.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 72 s
   PASS  frozen       4 of 4 items passed, 75 s
   PASS  slack        42 of 42 items passed, 99 s
   PASS  coverage     3 of 3 items passed, 491 s
   PASS  bench        17 of 17 items passed, 526 s
   PASS  drc          3 of 3 items passed, 712 s
   PASS  gatesim      24 of 24 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 894 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=6097.9 power_mw=62.745 setup_slack_ns=0.04759 hold_slack_ns=0.008373 logic_power_mw=5.0159
   SIGNOFF PASS tdec_chan_retry: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 78 s
   PASS  frozen       4 of 4 items passed, 125 s
   PASS  slack        42 of 42 items passed, 232 s
   PASS  bench        21 of 21 items passed, 384 s
   PASS  power        8 of 8 items passed, 788 s
   PASS  coverage     3 of 3 items passed, 963 s
   PASS  gatesim      24 of 24 items passed, 1307 s
   PASS  routing      6 of 6 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 2385 s
   PASS  drc          3 of 3 items passed, 2923 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=7175.5 power_mw=282.95 setup_slack_ns=0.053967 hold_slack_ns=0.005539 logic_power_mw=6.6981
   SIGNOFF PASS tdec_top_retry: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals are the locked ones of release 2.2: logic power at most 6.2 mW in
the partition (5.02 mW) and 11.0 mW at the top (6.70 mW), setup at least
+25 ps at every corner and mode (+47.6 and +54.0 ps), the die area and the
bench figures. The frozen items are ports, pins, pin order and outline,
against the 2.0 final layout of each level, with 0 changes.

The partition's mutant draw caught 28 of 30 and 14 of 20 control mutants, the
top's 27 of 30 and 19 of 20, with the survivors of 2.4 at both levels.
Coverage: lines and branches 100 / 99.8 % in the partition and 99.9 / 99.4 %
at the top, where the register block's state machine has three unused codes
and its ``default`` branch is not reached.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 324 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdec_chan_retry: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  routing      6 of 6 items passed, 1809 s
   PASS  mutants      2 of 2 items passed, 3243 s
   PASS  drc          3 of 3 items passed, 3819 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdec_top_retry: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run --release`` then passed on both levels of the same checkout,
the records included (1,205 and 3,822 s). The top's bench runs took 37.1 s
together in the command's simulator in its ``--release`` run and 40.9 s in the
sign-off run of ``make signoff``, which shared the machine with the
partition's ``--release`` run; the command's guide asks for 40 s. The
partition's runs took 15.5 s. The top's draw again caught 27 of 30 and 19 of
20.

The project's checks
--------------------

.. code-block:: text

   clock_tree core_clk insertion   548.4 ps  limit 595 ps  pass
   clock_tree core_clk skew         98.3 ps  limit 100 ps  pass
   flat_timing func  SS setup WNS     37.5 ps  TNS        0.0 ps  limit 25 ps  pass
   flat_timing func  SS hold  WNS     27.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS      5.5 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift SS hold  WNS     20.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      9.3 ps  TNS        0.0 ps  limit 0 ps  pass
   slvt_share tdec_chan   5.4 %  (2140 of 39965 cells)  limit 32 %  pass
   slvt_share tdec_top    6.1 %  (2862 of 46620 cells)  limit 32 %  pass
   ir_sum worst  1.66 % of 0.63 V  limit 3 %  pass
   outline gds: 0 shapes outside the L
   checks: pass
   Result: 261 of 261 gates pass.
   Result: 62 of 62 gates pass.

Every other check of ``make retry-checks`` passed: lanes, Gray buses, the
shift exceptions of both levels, the four-state run, the scan shift of all ten
chains, the outline and the view comparison. Both proofs against the 2.5 RTL
were EQUIVALENT.

CI
--

CI (``.ci/run`` with an empty ``HOME`` and only ``PATH`` and ``TERM`` from the
environment) passed on a clean clone of commit b867811 in 832 s, beside the
release run's layout steps.
