Release 2.2
===========

Release 2.2 is the power recovery of the 1.0 GHz grade (the specification's *Release 2.2: power
recovery*; the changes are recorded in ``power_recovery.rst``). It was built by one ``make signoff``
from a clean checkout of commit a78c709, with the build folder an empty link to a cache folder
outside the checkout. The run laid out the 2.0 levels, whose ports, pins and outline the 2.2
sign-off compares, laid out both 2.2 levels from their sources to GDS, proved them against the 2.1
RTL, measured the clocks across the hierarchy, wrote the spare tables and pictures, ran the
sign-off command on ``tdec_chan_lp`` and ``tdec_top_lp``, and then the hand-off views, every check of
``make power-checks`` with the clock gate check, and the power record. Both configurations ended in
SIGNOFF PASS and every check passed. The run took 78 minutes (4,653 s). ``signoff run --release``
on the partition began once its run had ended, beside the top's run, and on the top once the top's
run had ended.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 77 s
   PASS  slack        42 of 42 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  bench        17 of 17 items passed, 378 s
   PASS  power        4 of 4 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 synth_cells=28047 die_area_um2=26340 core_area_um2=25644 cell_area_um2=5973.3 wire_length_um=3.7993e+05 power_mw=62.828 period_ns=1 setup_slack_ns=0.051245 hold_slack_ns=0.014517 timed_endpoints=40922 exceptions=18 excepted_endpoints=18883 max_delays_ns=1 logic_power_mw=5.0686
   SIGNOFF PASS tdec_chan_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  bench        21 of 21 items passed, 640 s
   PASS  power        8 of 8 items passed, 1008 s
   PASS  gatesim      24 of 24 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 2476 s
   PASS  drc          3 of 3 items passed, 2909 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 bench_cycles=29074 synth_cells=37304 die_area_um2=1.9547e+05 core_area_um2=1.0721e+05 cell_area_um2=7153.7 wire_length_um=3.9276e+05 power_mw=283.1 period_ns=1 setup_slack_ns=0.065602 hold_slack_ns=0.007328 timed_endpoints=51166 exceptions=23 excepted_endpoints=20286 max_delays_ns=1 logic_power_mw=6.5092
   SIGNOFF PASS tdec_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals are the locked ones: logic power at most 6.2 mW in the partition (5.07 mW) and 11.0 mW
at the top (6.51 mW), setup at least +25 ps at every corner and mode (+51.2 and +65.6 ps), the die
area and the bench figures. The frozen items are ports, pins, pin order and outline, against the
2.0 final layout of each level, with 0 changes. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``).

.. code-block:: text

   SIGNOFF PASS tdec_chan_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

   SIGNOFF PASS tdec_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run --release`` passed on the partition with 30 checks and on the top with 31, the
record included. The top's ran beside the views and checks of the release run and took 50 minutes
(3,009 s).

Proof and own checks
--------------------

``make power-equiv`` proved the partition's synthesized netlist against the 2.1 RTL with each gate
taken as the enable of its flops, its placed netlist against the synthesized one, and the top's
netlist against the 2.1 RTL with the 2.2 layout revision: ``Verdict: EQUIVALENT (exit 0)`` three
times.

.. code-block:: text

   flat_timing func  SS setup WNS     43.5 ps  TNS        0.0 ps  limit 25 ps  pass
   flat_timing func  FF hold  WNS      7.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift SS hold  WNS     29.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      3.8 ps  TNS        0.0 ps  limit 0 ps  pass
   clock_tree core_clk insertion   532.0 ps  limit 595 ps  pass
   clock_tree core_clk skew         98.9 ps  limit 100 ps  pass
   gray_bus u_chan0   write SS skew     32.3 ps  limit  150 ps  pass
   slvt_share tdec_chan   5.0 %  (1949 of 38841 cells)  limit 32 %  pass
   slvt_share tdec_top    5.3 %  (2455 of 46127 cells)  limit 32 %  pass
   xcheck tdec_top: no control output unknown after reset  pass
   scan_shift tdec_chan: every chain shifts its own length  pass
   scan_shift tdec_top: every chain shifts its own length  pass
   ir_sum worst  1.67 % of 0.63 V  limit 3 %  pass
   outline gds: 0 shapes outside the L
   checks: pass
   Result: 261 of 261 gates pass.
   Result: 62 of 62 gates pass.

The power record of the run is ``power_2_2.rst``, written by the same generator as the 2.1 table
(``power_2_1.rst``). The pictures are ``power_chan_layout.png`` and ``power_top_layout.png``, with
the clock gates marked.

What stays open is listed in the README under release 2.2.
