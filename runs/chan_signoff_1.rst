Channel sign-off, first routed layout
=====================================

The first routed layout of ``tdec_chan`` was taken through the whole sign-off run in both modes
at SS, TT and FF. It routed with no router violation, and 25 checks passed. Setup met with
81 ps to spare at SS, hold with 3 ps at FF in the functional mode. The run failed on four
checks.

Failures
--------

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail hold/shift/FF: -0.021979 ns (at least 0), u_lane_fifo.wr_gray[1]$_DFFE_PP_/QN to
         u_lane_fifo.u_wr_gray_sync.stage[0][1]$_SDFF_PP0_/D; 6 of 16410 endpoints miss
   FAIL  sdc          22 of 24 items passed
         fail input_delay/func: scan_in[1]: [-0.1858, 0.4542] ns against the mean clock arrival at SS
         fail output_delay/func: scan_out[1]: [0.1858, 0.8258] ns against the mean clock arrival at SS
   FAIL  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  record       runs/signoff.csv has no row for tdec_chan

Diagnosis and fixes
-------------------

In the shift mode the lane FIFO's write side and the core side both run on scan_clk, so the
Gray pointer and run flag paths into the first synchronizer stages were timed for hold. The
flow repairs only the functional mode, where these paths are crossings with a bound and no hold
check. The synchronizers are on no scan chain and what they catch during shift is never
shifted out, so the shift constraints now give the four crossings the same bound of 1,000 ps
and no hold check, with that reason written above them.

The rx_clk chain ends (``scan_in[1]``, ``scan_out[1]``) were timed from the rx_clk pin, 186 ps
ahead of the mean arrival at the lane registers. They now count from the mean arrival, as the
core_clk ports do.

The mutant score belongs to the testbench, and the engine RTL is still being changed. It stands
in ``signoff/pending``. The figures are recorded with the next whole run (``--record``).

The same run showed core_clk insertion of 203 to 227 ps against the budget of 230 +- 15 ps,
which the clock tree record covers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
   * - Setup slack, func SS / TT / FF
     - +81 / +341 / +396 ps
   * - Hold slack, func SS / TT / FF
     - +26 / +12 / +3 ps
   * - Hold slack, shift SS / TT / FF
     - -2 / -13 / -22 ps
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
   * - Utilization, cell area without macros
     - 56.4%, 5,657 um2
   * - Power (SS), IR drop
     - 54.9 mW (49.1 mW in the SRAMs), 0.45%
