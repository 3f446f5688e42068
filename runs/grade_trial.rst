1.0 GHz grade: trial through placement
======================================

The trial synthesized both levels with core_clk at 1,000 ps and placed them in
the release 1.2 outline, with scan flops, the RTL's clock gates, the 5% OCV
derates, the 10% SRAM derates and 35 ps of setup uncertainty in. Figures are the
placement's own timing at SS on estimated wires with ideal clocks (the
partition's ``placed_ss_ends.txt``, the top's ``place_timing.rpt``), and the
flat figures are ``check-flat-timing-func-SS`` on the two placed DEFs. The
channel's ports are timed against the grade's 400 ps budgets.

Partition
---------

The release 1.2 RTL, resynthesized at 1.0 GHz and placed, closed with +69.5 ps,
so no channel path called for a register stage and the grade's channel RTL is
that of release 1.2. The second placement adds the spare cells.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst endpoint
     - Slack (ps)
   * - dequantizer multiply
     - ``u_dequant.b_low[32]``
     - +69.5
   * - bit reader, cycle B
     - ``g_engine[0].u_engine.u_bits.rest_q[4]``
     - +79.8
   * - context SRAM address, cycle A
     - ``g_engine[0].u_engine.u_context.u_mem/addr_in[3]``
     - +84.7
   * - engine byte and MCU registers
     - ``g_engine[0].u_engine.b_byte[13]``
     - +111.3
   * - bit reader window
     - ``g_engine[0].u_engine.u_bits.window[56]``
     - +116.8
   * - ports (400 ps outside)
     - ``csr_ack``, ``quad_valid``
     - +263.3, +268.7

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Cells
     - SLVT
   * - release 1.2 at 1,176 ps (for reference)
     - +113.7
     - 31,576
     - 2.1%
   * - grade, first placement
     - +69.5
     - 31,515
     - 5.6%
   * - grade, with 24 spare clusters
     - +66.6
     - 31,895
     - 5.5%
   * - grade, release run (spare flops clocked, 8 threads)
     - +46.0
     - 31,901 (5,298.2 um2)
     - 3.7%

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Inverse transform (ps)
     - Cells
     - SLVT
   * - T1: release 1.2 RTL, release 1.2 partition views
     - +7.7 (``scan_out[8]``)
     - +17.2
     - 39,266
     - 4.2%
   * - T2: register stage in the inverse transform, 1.2 views
     - -4.8 (``scan_out[8]``)
     - +36.7
     - 40,418
     - 3.0%
   * - T3: T2 with the grade's partition views and spare cells
     - +48.2
     - not kept
     - 41,307
     - 2.4%
   * - T4: T3 with the spare clusters kept out of the channel
     - +47.7 (``g_chan[2].u_idct.out_pixels[29]``)
     - +47.7
     - 41,073
     - 3.3%
   * - T5: release run, with the partition's clock gate ECO in its views
     - +45.3
     - not read
     - 41,739 (6,682.3 um2)
     - 2.7%

T1's inverse transform path runs from ``g_chan[3].u_quad_slice.out_data[37]``
through the constant multiplies, a ripple of 12 full adders, and the row sum into
``g_chan[3].u_idct.even[17]`` (818 ps of logic). The grade's RTL patch registers
the four scaled coefficients, so that scaling and the row sums take a cycle each.
The transform's output then comes one cycle later behind its valid and ready,
which no document states as a number. After the change the transform's worst is
the last stage, a row sum and clamp into ``out_pixels``.

The top's ``scan_out`` ports keep their functional-mode budget of 300 ps. In T1
and T2 they were the worst paths, because the 1.2 partition's chain end comes
out 591 ps after its clock pin. With the grade's own partition views no scan port
is among the paths of T4's report.

Flat
----

On T3 and the spare-cell partition, flat functional timing at SS read -44.7 ps.
That endpoint is the 1,000 ps bound on ``scan_en`` into
``u_chan3/u_regs.addr_q[2]``, whose partition tree is still the placement's
estimate. It does not depend on the period, and the routed layouts meet it (see
the closure record). ``scan_out[6]`` read -7.3 ps and ``scan_out[8]`` +2.8 ps,
the register paths +48.1 ps (``u_axi.burst_addr[23]``) and the inverse
transform +52.9 ps. Hold was +29.5 ps.

T3's report was overwritten by T4 before its path classes were read, so only its
worst slack is recorded. Cell areas are given only for the release run's
placements, whose databases were kept; they count standard cells without taps.
The partition placed at +46.0 ps in the release run against +66.6 ps in the
trial, which ran at 4 threads against the release run's 8 and whose spare
flops still had no clock. Placement differs with the thread count. Not done in the trial: flat timing of T4, and any run
of the fast corner.
