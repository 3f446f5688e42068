Release 2.1
===========

Release 2.1 is the metal-only revision of the 1.0 GHz grade (the
specification's *Release 2.1: metal-only revision*; the ECO is recorded in
``metal_eco.rst``). It was built by one ``make signoff`` from a clean checkout
of commit 08a8e61, with the build folder an empty link to a cache folder
outside the checkout. The run built both levels of the grade from its sources
to GDS without their sign-off, ran the ECO stage on each, measured the clocks
across the changed hierarchy, wrote the spare tables, pictures and spare
paths, ran the sign-off command on ``tdec_chan_metal`` and ``tdec_top_metal``,
and then the hand-off views and every check of ``make metal-checks``. Both
configurations ended in SIGNOFF PASS and every check passed. The run took
90 minutes (5,403 s), most of it in the top's whole run.

An earlier clean run of commit 60062ed was stopped in the top's sign-off,
because the gate-level runs failed all 24 benches at 5 ns. A check that the
2.1 test patch had added to the top bench, an acknowledge with no request,
fired at the first clock edge, where the netlist powers up with every flop at
one. The check now starts once the cfg reset has been seen (commit 08a8e61),
and the gate-level runs pass.

Sign-off
--------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  slack        42 of 42 items passed, 232 s
   PASS  bench        17 of 17 items passed, 412 s
   PASS  gatesim      24 of 24 items passed, 896 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 synth_cells=28841 die_area_um2=26340 core_area_um2=25644 cell_area_um2=6026.9 wire_length_um=3.8395e+05 power_mw=64.594 period_ns=1 setup_slack_ns=0.049286 hold_slack_ns=0.014132 timed_endpoints=40775 exceptions=18 excepted_endpoints=18733 max_delays_ns=1
   SIGNOFF PASS tdec_chan_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 133 s
   PASS  slack        42 of 42 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  bench        21 of 21 items passed, 849 s
   PASS  gatesim      24 of 24 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1397 s
   PASS  mutants      2 of 2 items passed, 2868 s
   PASS  drc          3 of 3 items passed, 3106 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 bench_cycles=29074 synth_cells=37796 die_area_um2=1.9547e+05 core_area_um2=1.0721e+05 cell_area_um2=6899 wire_length_um=3.9033e+05 power_mw=298.07 period_ns=1 setup_slack_ns=0.094325 hold_slack_ns=0.001647 timed_endpoints=50981 exceptions=23 excepted_endpoints=20164 max_delays_ns=1
   SIGNOFF PASS tdec_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen items are base_layers, clock_tree, ports, pins, pin_order, outline
and the layers that the level does not route, against the 2.0 final layout of
each level, with 0 changes. The goals hold cells added, removed, resized and
moved at 0, and nets rerouted at 32 in the partition and 5 at the top, the
counts of the ECO record. Equivalence proved each final netlist against the
resynthesized 2.1 RTL. Both runs wrote their figures to ``runs/signoff.csv``
(``--record``).

Own checks
----------

.. code-block:: text

   flat_timing func  SS setup WNS     39.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS      3.8 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift SS hold  WNS     24.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing shift FF hold  WNS      0.3 ps  TNS        0.0 ps  limit 0 ps  pass
   clock_tree core_clk insertion   534.8 ps  limit 595 ps  pass
   clock_tree core_clk skew         94.2 ps  limit 100 ps  pass
   clock_tree rx_clk1  insertion   302.6 ps  limit 595 ps  pass
   clock_tree rx_clk1  skew         43.2 ps  limit  80 ps  pass
   lane_skew lane1 SS pin_to_d      spread    9.6 ps  limit 30 ps  pass
   lane_skew lane1 FF pin_to_d      spread    8.7 ps  limit 30 ps  pass
   gray_bus u_chan0   write SS skew     55.8 ps  limit  150 ps  pass
   slvt_share tdec_chan   4.8 %  (1919 of 39709 cells)  limit 32 %  pass
   slvt_share tdec_top    4.1 %  (1808 of 44116 cells)  limit 32 %  pass
   xcheck tdec_top: no control output unknown after reset  pass
   scan_shift tdec_chan: every chain shifts its own length  pass
   scan_shift tdec_top: every chain shifts its own length  pass
   ir_sum worst  1.69 % of 0.63 V  limit 3 %  pass
   outline gds: 0 shapes outside the L
   outline abstract: 0 shapes outside the L
   checks: pass

The clock figures were first measured after the ECO and before the sign-off
(``make metal-clock``), and are those of 2.0. The four-state run took the 2.1
RTL. The views were read back and the top's model compared with flat timing.
``make reach-metal`` on the same checkout reported 115 of 115 cases reached
with 0 problems, 4 of them reached by no earlier release.

Release bars
------------

``signoff run --release`` then ran on both configurations in the same
checkout. It adds the record check, which compares the figures with the rows
that the run above wrote to ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdec_chan_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 3130 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdec_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

A first ``--release`` run of the partition was given ``--record`` as well and
ended in SIGNOFF ERROR, because a release run compares with the record and may
not write it; it was run again without it.

Releases 2.0 and 1.2
--------------------

``make signoff-2.0`` ran in the work tree of commit 08a8e61 with the build
folder of the release 2.0 run, where its layouts were up to date. make redid,
by file dates, the 1.1 and 2.0 top syntheses, the 1.2 ECO's cones, the 1.2
partition's views and the 1.2 top's GDS; the netlists came out equal, so no
placement or routing step ran again. The layouts
of release 2.0 that the 2.1 run built from a clean checkout are byte-equal to
that folder's (DEF and netlist of both levels, and the 2.1 plans on top of
them). ``tdec_chan_1g`` ended in SIGNOFF PASS with 29 passed and
``tdec_top_1g`` with 30 passed, and every check of ``make grade-checks``
passed (6,573 s). Its pictures and spare tables went to ``build/earlier/2.0``
and equal those that release 2.0 committed.

``make signoff-1.2`` then ran in the same work tree. ``tdec_chan_eco`` ended in
SIGNOFF PASS with 29 passed and ``tdec_top_eco`` with 30 passed, and every
check of ``make eco-checks`` passed (4,078 s). Its pictures went to
``build/earlier/1.2`` and equal the committed ones.

CI (``.ci/run``, empty HOME) passed on a clean clone of 08a8e61 in 1,030 s,
while the release's top run shared the machine. A run of 60062ed, with the
top's function checks at 4 jobs and the release run and a second sign-off
beside it, had taken 1,887 s.
