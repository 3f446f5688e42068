Release 1.2
===========

Release 1.2 is release 1.1 with the functional ECO of the partition that closes
the engine's fault on a loss of sync at the switch cycle (``eco_1_2.rst``). It
was built by one ``make signoff`` from a clean checkout of commit 18ef323, with
the build folder an empty link to a cache folder outside the checkout. The run
rebuilt the 1.1 databases with the 1.1 scripts, applied the ECO, ran the
sign-off command on ``tdec_chan_eco`` and ``tdec_top_eco``, and then the
hand-off views and every check of ``make checks`` on the patched hierarchy.
Both configurations ended in SIGNOFF PASS and every check passed. The run took
74 minutes (4,460 s), most of it in the top's whole run.

Sign-off
--------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 82 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 synth_cells=28860 die_area_um2=26340 core_area_um2=25644 cell_area_um2=5940.1 wire_length_um=3.8173e+05 power_mw=54.788 period_ns=1.176 setup_slack_ns=0.09544 hold_slack_ns=0.012309 timed_endpoints=40775 exceptions=18 excepted_endpoints=18733 max_delays_ns=1
   SIGNOFF PASS tdec_chan_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       18 of 18 items passed, 156 s
   PASS  ir           2 of 2 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 2616 s
   PASS  drc          3 of 3 items passed, 2874 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 bench_cycles=24957 synth_cells=35896 die_area_um2=1.9547e+05 core_area_um2=1.0721e+05 cell_area_um2=6703.4 wire_length_um=3.7363e+05 power_mw=252.48 period_ns=1.176 setup_slack_ns=0.11499 hold_slack_ns=0.00419 timed_endpoints=49380 exceptions=23 excepted_endpoints=19522 max_delays_ns=1
   SIGNOFF PASS tdec_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``).

Own checks
----------

.. code-block:: text

   flat_timing func  SS setup WNS     86.6 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS      7.8 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      5.1 ps  TNS        0.0 ps  limit 0 ps  pass
   clock_tree core_clk insertion   526.6 ps  limit 595 ps  pass
   clock_tree core_clk skew         91.6 ps  limit 100 ps  pass
   lane_skew lane1 SS pin_to_d      spread    8.9 ps  limit 30 ps  pass
   lane_skew lane1 FF pin_to_d      spread    7.4 ps  limit 30 ps  pass
   slvt_share tdec_chan   3.5 %  (1360 of 39291 cells)  limit 32 %  pass
   slvt_share tdec_top    4.4 %  (1813 of 41369 cells)  limit 32 %  pass
   xcheck tdec_top: no control output unknown after reset  pass
   scan_shift tdec_chan: every chain shifts its own length  pass
   scan_shift tdec_top: every chain shifts its own length  pass
   ir_sum worst  1.44 % of 0.63 V  limit 3 %  pass
   outline gds: 0 shapes outside the L
   outline abstract: 0 shapes outside the L
   checks: pass

The four-state run took the patched RTL, and the flat checks read the patched
partition's views under the top's 1.1 layout. The views were read back and the
top's model compared with flat timing (``views_check`` and ``views_compare``
pass at SS and FF).

Release bars
------------

``signoff run --release`` then ran on the same build, each configuration with
an output folder of its own:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdec_chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

CI
--

``.ci/run``, with an empty ``HOME``, passed on a clean clone of commit 18ef323
in 1,289 s, while the release run shared the machine, and on a clean clone of
commit dc167bb, which adds the records, in 1,269 s. It now also applies the
patches and runs lock, design and bench on both ECO configurations.
