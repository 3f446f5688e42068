1.0 GHz grade: closure by class
===============================

The grade's layouts were taken from the trial's placements to GDS with the
flows of release 1.2, run by ``grade/grade.mk`` with the grade's constraints and
``flow/*/config_1g.mk``. Each class of violation below was read in its report,
fixed at its cause and the layout rebuilt from the stage that changed. The
figures of the layout timer are the flows' own final reports. The release run
(*Release 2.0*) repeats every step from a clean checkout.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class
     - First reading
     - Cause and fix
     - After
   * - setup, hold at SS (layout timer)
     - +20.5 / +20.0 ps after the tree, +41.9 / +40.2 ps routed
     - none needed
     - +41.5 / +43.1 ps
   * - spare flops
     - every spare ``DFFHQNx1`` had no net on ``CLK``
     - ``flow/spares.tcl`` took only pins of signal type SIGNAL, and a clock
       pin is of type CLOCK. ``flow/spare_table.py`` now fails on any spare
       input without a net, and failed on that layout.
     - 48 spare flops on ``core_clk``, every input tied or clocked
   * - floorplan check (CI)
     - 48 findings "plain flop is no synchronizer stage"
     - the check knew only synchronizer stages as plain flops. A plain flop
       whose D is tied low now counts as a spare.
     - pass, 48 spare flops
   * - clock spread inside the partition
     - 221.5 to 250.5 ps, 29.0 ps (1.2: 18.2 ps)
     - the two leaves of engine 1's quantizer clock gate lie 43 um from the
       ``ICGx2`` on the far side of an SRAM, and their 63 sinks came 9 ps after
       every other leaf. The routed clock ECO upsizes the gate to ``ICGx4``.
     - 221.5 to 242.1 ps, 20.6 ps

Sign-off of the partition before the clock gate ECO (``tdec_chan_1g``, whole):
29 checks passed and only ``record`` failed, which a run without ``--record``
cannot pass. Setup +49.0 ps, hold +14.0 ps, drop 0.52%, mutants 28 of 30 and
17 of 20, coverage 100 / 100%.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - First reading
     - Cause and fix
     - After
   * - clock tree stage
     - the register balance stopped with STA-2204 on ``spare_0_13/CLK``
     - the spare flops had no clock (see above)
     - the tree builds
   * - detailed route
     - 2 end-of-line violations on M2 left after 6 rounds, and the router
       missed the bundle rules on 94 nets against 23 in 1.2
     - 7 spare clusters stood at y = 162 um in the 12 um channel between the
       partition rows, where lane 1's bundle runs. The top's spare margin
       around macros is now 16 um, which keeps them out.
     - 0 violations, 9 nets off their bundle rules
   * - lane 1 inputs (flow report)
     - 124.3 to 157.9 ps, a spread of 33.6 ps
     - the same spare clusters
     - 134.7 to 141.5 ps
   * - setup, hold at SS (layout timer)
     - +44.4 / +18.2 ps, FF hold +6.2 ps
     - none needed
     - same

Sign-off of the top before the clock gate ECO (``tdec_top_1g``, whole): 29 checks
passed. ``levels`` failed because the partition's GDS had been rebuilt after the
partition's own run (no change of layout, a new file date in the GDS), and
``record`` for the reason above. Setup +63.9 ps at SS
(``g_chan[0].u_idct.odd[1]`` to ``out_pixels[21]``), hold +2.1 ps. Its power
and drop left the partitions out for the same reason as ``levels``.

Flat hierarchy
--------------

``make grade-checks`` on the layouts before the clock gate ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
   * - flat func SS setup / FF hold
     - +41.3 ps / +5.3 ps
   * - flat shift SS hold / FF hold
     - +13.0 ps / +3.0 ps
   * - core_clk insertion / skew
     - 545.2 ps / 105.0 ps, FAIL (latest sink
       ``u_chan3/g_engine[1].u_engine.u_post.quant_chroma[26]``, earliest
       ``u_chan1/u_demux.u_asm.g_stream[5].g_lane[9].lane_byte[7]``)
   * - rx_clk insertion / skew
     - at most 297.5 ps / 42.7 ps
   * - lane pin-to-D / capture clock spread
     - at most 8.6 ps / 0.3 ps
   * - Gray buses
     - 159.1 ps, skew 55.8 ps
   * - SLVT
     - 4.8% partition, 3.0% top
   * - utilization at the floorplan
     - 54.1%, measured (no target for the grade)
   * - scan shift, four-state run, outline, shift exceptions
     - pass

Both extremes of the skew lie inside partitions, so the partition's spread
sets it, which led to the clock gate ECO above. In the release run, with the
gate upsized, the skew is 94.2 ps and the insertion 534.8 ps, and the latest
sink is a bank register of the top (``u_xbar.g_bank[1].u_bank.ram_wdata[16]``).

A first flat reading of -1,059.5 ps was not a timing result: the check took
the partition's netlist from the release 1.2 views folder, which another build
was rewriting at that moment. ``grade/grade.mk`` now names the grade's
partition views for every check.
