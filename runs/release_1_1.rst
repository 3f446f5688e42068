Release 1.1
===========

Release 1.1 keeps the RTL and the partition of release 1.0 and lays out the
top again with its core inset, so that no shape of the top leaves its L
(*Top outline*). It was built by one ``make signoff`` from a clean checkout of
commit 6d09510, with the build folder an empty link to a cache folder outside
the checkout. Both levels ended in SIGNOFF PASS and every check of
``make checks`` passed, the new outline check among them. The run took 80
minutes (4,797 s), most of it in the top's whole run, whose ``drc`` took 54
minutes and ``mutants`` 47. CI ran beside it on the same machine for 25 of
those minutes.

Sign-off
--------

.. code-block:: text

   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 synth_cells=28883 die_area_um2=26340 core_area_um2=25644 cell_area_um2=5934.6 wire_length_um=3.7889e+05 power_mw=54.781 period_ns=1.176 setup_slack_ns=0.095439 hold_slack_ns=0.012309 timed_endpoints=40775 exceptions=18 excepted_endpoints=18733 max_delays_ns=1
   SIGNOFF PASS tdec_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1396 s
   PASS  routing      6 of 6 items passed, 1426 s
   PASS  mutants      2 of 2 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 3245 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 bench_cycles=24957 synth_cells=35896 die_area_um2=1.9547e+05 core_area_um2=1.0721e+05 cell_area_um2=6703.4 wire_length_um=3.7363e+05 power_mw=252.45 period_ns=1.176 setup_slack_ns=0.11499 hold_slack_ns=0.00419 timed_endpoints=49380 exceptions=23 excepted_endpoints=19522 max_delays_ns=1
   SIGNOFF PASS tdec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures equal those of release 1.0. Both runs wrote their
figures to ``runs/signoff.csv`` (``--record``). The top's drop is 0.99% on
both rails (6.24 mV, at ``u_chan0`` on VDD and ``u_chan2`` on VSS), as in 1.0.

Own checks
----------

.. code-block:: text

   flat_timing func  SS setup WNS     86.6 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS      7.8 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      5.1 ps  TNS        0.0 ps  limit 0 ps  pass
   clock_tree core_clk insertion   525.6 ps  limit 595 ps  pass
   clock_tree core_clk skew         91.2 ps  limit 100 ps  pass
   lane_skew lane1 SS pin_to_d      spread    8.9 ps  limit 30 ps  pass
   lane_skew lane1 FF pin_to_d      spread    7.4 ps  limit 30 ps  pass
   slvt_share tdec_top    4.4 %  (1813 of 41369 cells)  limit 32 %  pass
   ir_sum worst  1.44 % of 0.63 V  limit 3 %  pass
   outline tdec_top: die 581.040 x 336.420 um less the notch from (348.624, 185.220) um
   outline gds: 0 shapes outside the L
   outline abstract: 0 shapes outside the L
   outline tdec_top: pass
   checks: pass

The views were read back and the top's model compared with flat timing:

.. code-block:: text

   views_check tdec_chan: pass
   views_check tdec_top: pass
   views_compare SS: pass
   views_compare FF: pass

After the run, ``make integration-doc`` and ``make integration-clocks``
regenerated the integration guide's tables from it, and the per-lane report
is in *Per-lane skew, flat top*.

Release runs
------------

After the clean run, ``signoff run signoff/NAME.toml --release`` was run on
each level in the same checkout, with the release bars, under which nothing
may be open.

.. code-block:: text

   SIGNOFF PASS tdec_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3217 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed, ``record`` included, which holds each run's figures to those that
the clean run wrote into ``runs/signoff.csv``.

Known miss
----------

``make bench-top-misses`` fails, as it must while the engine fault of
*Mutant survivors*, section *Known miss*, is open. The sign-off bench list does
not hold that run, so the sign-off does not see the fault.

What was not checked
--------------------

- Power and drop rest on the SRAMs' stated power and typical-only views, so
  they are estimates.
- The DRC deck ran on a sample of windows, 402 of the top's 2,006.
- Nine mutants survive the benches, each listed in *Mutant survivors*.
- No chip-level assembly was tried against the abstract.
