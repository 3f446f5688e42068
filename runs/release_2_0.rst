Release 2.0
===========

Release 2.0 is the 1.0 GHz grade of the block, in the outline and with the pins
of release 1.2 (the specification's *1.0 GHz grade*). It was built by one
``make signoff`` from a clean checkout of commit 4490d79, with the build folder
an empty link to a cache folder outside the checkout. The run built the release
1.2 layouts without their sign-off, then both levels of the grade from its
sources to GDS, ran the sign-off command on ``tdec_chan_1g`` and
``tdec_top_1g``, and then the grade's hand-off views and every check of
``make grade-checks``. Both configurations ended in SIGNOFF PASS and every check
passed. The run took 85 minutes (5,097 s), most of it in the top's whole run.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 94 s
   PASS  slack        42 of 42 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 876 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 synth_cells=28877 die_area_um2=26340 core_area_um2=25644 cell_area_um2=6026.9 wire_length_um=3.8355e+05 power_mw=64.593 period_ns=1 setup_slack_ns=0.049286 hold_slack_ns=0.013926 timed_endpoints=40775 exceptions=18 excepted_endpoints=18733 max_delays_ns=1
   SIGNOFF PASS tdec_chan_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 148 s
   PASS  slack        42 of 42 items passed, 186 s
   PASS  ir           2 of 2 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 2803 s
   PASS  drc          3 of 3 items passed, 3102 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_symbol_interval_cycles=2 bench_stream_switch_cycles=12 bench_cycles=29074 synth_cells=37545 die_area_um2=1.9547e+05 core_area_um2=1.0721e+05 cell_area_um2=6899 wire_length_um=3.9028e+05 power_mw=298.06 period_ns=1 setup_slack_ns=0.094325 hold_slack_ns=0.001569 timed_endpoints=50981 exceptions=23 excepted_endpoints=20164 max_delays_ns=1
   SIGNOFF PASS tdec_top_1g: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen items are ports, pins, pin_order and outline against the release 1.2
final layouts, with 0 changes at each level. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``).

The worst paths: in the partition, the context SRAM's read data into the bit
reader's ``window`` in the loop's cycle B (+49.3 ps at SS); at the top, the
inverse transform's last stage, ``g_chan[3].u_idct.even[1]`` to
``out_pixels[7]`` (+94.3 ps). The worst hold is the top's input ``axi_wready``
into ``u_axi.w_sent`` at FF in the shift mode (+1.6 ps).

Own checks
----------

.. code-block:: text

   flat_timing func  SS setup WNS     39.1 ps  TNS        0.0 ps  limit 0 ps  pass
   flat_timing func  FF hold  WNS      3.7 ps  TNS        0.0 ps  limit 0 ps  pass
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
   utilization floorplan  54.1 %  (13868 um2 of 25644 um2, 31562 instances)  no limit
   xcheck tdec_top: no control output unknown after reset  pass
   scan_shift tdec_chan: every chain shifts its own length  pass
   scan_shift tdec_top: every chain shifts its own length  pass
   ir_sum worst  1.69 % of 0.63 V  limit 3 %  pass
   outline gds: 0 shapes outside the L
   outline abstract: 0 shapes outside the L
   checks: pass

The four-state run took the grade's RTL. The views were read back and the top's
model compared with flat timing (``views_check`` and ``views_compare`` pass at
SS and FF). ``make grade-integration-doc`` then found the grade's pin, lane and
supply tables equal to the integration guide's, and ``make reach-table`` on the
same checkout reported 95 of 98 cases reached with 0 problems, the other three
being the listed gaps of the benches.

Release 1.2 unchanged
---------------------

The same run rebuilt the release 1.2 layouts with the shared scripts that the
grade changed. Against the release 1.2 run of 18ef323, the final DEF, netlist
and views of the 1.1 partition, the ECO partition, the 1.1 top and the ECO top
are equal byte for byte. Their GDS files differ only in the writer's date: a
comparison of every cell and shape in KLayout found them equal.

The sign-off command then ran on the release 1.2 configurations in the same
build, without ``--record``, to show that release 1.2 still signs off after the
split of its settings into shared and per-grade files:

.. code-block:: text

   SIGNOFF PASS tdec_chan_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release bars
------------

``signoff run --release`` then ran on the same build, each configuration with
an output folder of its own:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdec_chan_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tdec_top_1g: 31 passed; not applicable: antenna, rebuilt, faults

CI
--

``.ci/run``, with an empty ``HOME``, passed on a clean clone of commit 8c6f8c7,
which adds this record's first part, in 1,403 s, while the release 1.2 top's
sign-off shared the machine. An earlier clone of baf6629 passed in 1,447 s
beside the release run.
