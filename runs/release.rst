Release 1.0
===========

The release was built by one ``make signoff`` from a clean checkout of commit
ab72ed0, with an empty build folder. It rebuilt both levels from the RTL to
GDS, ran the sign-off command on each, wrote the hand-off views and ran
``make checks``. Both levels ended in SIGNOFF PASS and every own check passed,
so the block is signed off. The run took 72 minutes: the partition's flow to
its views 2, its whole run 12, the top's flow 3, the top's whole run 51 (most
of it in ``drc`` and ``mutants``), the views 2 and the checks 3.

Sign-off
--------

.. code-block:: text

   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 synth_cells=28883 die_area_um2=26340 core_area_um2=25644 cell_area_um2=5934.6 wire_length_um=3.7889e+05 power_mw=54.781 period_ns=1.176 setup_slack_ns=0.095439 hold_slack_ns=0.012309 timed_endpoints=40775 exceptions=18 excepted_endpoints=18733 max_delays_ns=1
   SIGNOFF PASS tdec_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1091 s
   PASS  mutants      2 of 2 items passed, 2627 s
   PASS  drc          3 of 3 items passed, 3034 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 bench_cycles=24957 synth_cells=35896 die_area_um2=1.9547e+05 core_area_um2=1.0762e+05 cell_area_um2=6686.9 wire_length_um=3.7454e+05 power_mw=252.54 period_ns=1.176 setup_slack_ns=0.14701 hold_slack_ns=0.00429 timed_endpoints=49380 exceptions=23 excepted_endpoints=19522 max_delays_ns=1
   SIGNOFF PASS tdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), which
later runs are held to. The top's layout is byte for byte the one that the
grid work ended with (top-grid5 in the *Runs* table, DEF MD5 ed12bf49), so
the figures of the grid record hold for the release.

Own checks
----------

.. code-block:: text

   flat_timing func  SS setup WNS     86.6 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS      8.2 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      4.7 ps  TNS        0.0 ps  limit 0 ps  pass
   clock_tree core_clk insertion   525.8 ps  limit 595 ps  pass
   clock_tree core_clk skew         92.4 ps  limit 100 ps  pass
   clock_tree rx_clk1  insertion   295.4 ps  limit 595 ps  pass
   clock_tree rx_clk1  skew         40.4 ps  limit  80 ps  pass
   lane_skew lane1 SS pin_to_d      spread   10.7 ps  limit 30 ps  pass
   lane_skew lane1 FF pin_to_d      spread   10.0 ps  limit 30 ps  pass
   ir_sum worst  1.44 % of 0.63 V  limit 3 %  pass
   shift_exceptions tdec_chan: 3 exceptions, no endpoint is used while shifting  pass
   shift_exceptions tdec_top: 3 exceptions, no endpoint is used while shifting  pass
   scan_shift tdec_top: every chain shifts its own length  pass
   xcheck tdec_top: no control output unknown after reset  pass
   checks: pass

The per-lane report is in *Per-lane skew, flat top*. The views were read back
and the top's model compared with flat timing as *Hand-off views* describes:

.. code-block:: text

   views_check tdec_chan: pass
   views_check tdec_top: pass
   views_compare SS: pass
   views_compare FF: pass

Release runs
------------

After the clean run, ``signoff run signoff/NAME.toml --release`` was run on
each level in the same checkout, with the release bars, under which nothing
may be open.

.. code-block:: text

   SIGNOFF PASS tdec_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3324 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed, ``record`` included, which holds each run's figures to those that
the clean run wrote into ``runs/signoff.csv``.

What was not checked
--------------------

- Power and drop rest on the SRAMs' stated power and typical-only views, so
  they are estimates.
- The DRC deck ran on a sample of windows, 402 of the top's 2,006, not on the
  whole layout.
- Nine mutants survive the benches, each listed in *Mutant survivors*.
- No integration route was tried against the top's abstract.
