Channel sign-off, second routed layout
======================================

The second layout had the core_clk root pad, the rx_clk scan mux at the lane pins, and the
constraint fixes from the first run. The sign-off command read a mean core_clk insertion of
234 ps, and the port budget and mutant checks passed. One check failed.

Failure
-------

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail hold/shift/FF: -0.004868 ns (at least 0), u_lane_fifo.mem[12][3]$_DFFE_PP_/QN to
         u_lane_fifo.rd_data[3]$_DFFE_PP_/D; 2 of 16398 endpoints miss

Diagnosis and fixes
-------------------

This is the third lane FIFO crossing, from the words written on the lane clock to the read
register on core_clk. In the shift mode both sides run on scan_clk again, and the read
register is a scan flop, whose D pin shift mode does not select. The shift constraints now
give this crossing the functional bound and no hold check, as they do for the synchronizers.

The functional hold slack at FF was 4 ps, on the control bus inputs into the register block.
The top's flat timing reads hold inside a partition a few ps worse than the partition alone,
so the flow's hold margin went from 10 to 20 ps. The root pad became a BUFx6f, which is about
6 ps faster than the BUFx4f, to centre core_clk insertion on 230 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout (sign-off)
     - Third layout (flow's own report)
   * - core_clk insertion, min / mean / max
     - 223 / 234 / 245 ps
     - 217.0 / 228.2 / 238.6 ps
   * - Setup slack, func SS
     - +89 ps
     - +109 ps
   * - Hold slack, func SS / FF
     - +26 / +4 ps
     - +42 ps at SS
   * - Hold slack, shift FF
     - -5 ps
     - not timed by the flow
   * - Router violations
     - 0
     - 0
