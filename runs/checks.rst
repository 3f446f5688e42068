Own checks on the rebuilt layouts
=================================

``make checks`` ran on the partition after its clock-leaf ECO and the top
rebuilt on the partition's new views (commit 0403648), with extracted
parasitics and the SDC's 5% derates. Every check passed.

The first run of the checks, on the layouts before the ECO, read a core_clk
skew of 104.2 ps across the hierarchy and a flat shift-mode hold of -7.1 ps at
FF on ``scan_out[1]``. The latest sink of the hierarchy was the flop whose clock
pin also broke the partition's slew limit, 48 um from its leaf buffer across two
SRAMs. The ECO gave it a branch of its own (`chan_eco.rst <chan_eco.rst>`_), and
the top was rebuilt on the new views.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After
     - Limit
   * - core_clk insertion across the hierarchy (SS)
     - 538.2 ps
     - 525.1 ps
     - 595 ps
   * - core_clk skew across the hierarchy (SS)
     - 104.2 ps
     - 90.9 ps
     - 100 ps
   * - flat setup, func, SS / FF
     - +1.1 / +371.4 ps
     - +48.1 / +382.7 ps
     - 0
   * - flat hold, func, SS / FF
     - +26.1 / +4.7 ps
     - +19.6 / +8.0 ps
     - 0
   * - flat hold, shift, SS / FF
     - +26.1 / -7.1 ps
     - +14.1 / +5.2 ps
     - 0
   * - rx_clk insertion / skew, worst lane
     - 289.4 / 39.9 ps
     - 284.9 / 39.5 ps
     - 595 / 80 ps
   * - lane pin-to-D spread, worst lane, SS / FF
     - 14.0 / 11.4 ps
     - 7.3 / 7.1 ps
     - 30 ps
   * - Gray pointer delay / skew, SS
     - 147.2 / 35.2 ps
     - 147.2 / 35.2 ps
     - 1,000 / 150 ps
   * - SLVT share, partition / top
     - 3.4 / 2.4%
     - 3.5 / 4.2%
     - 32%
   * - partition utilization at the floorplan
     - 54.0%
     - 54.0%
     - 54%
   * - four-state run, scan shift of every chain
     - pass
     - pass
     -

The flat figures come from each level's final netlist with the partitions'
parasitics read by instance path. The four-state run is at the RTL, and the
scan shift runs on the routed netlists without timing.
