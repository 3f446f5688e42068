First routed top and sign-off
=============================

The top was taken from placement to a routed, filled layout with the
partition's first views (a 162.3 x 162.3 um block, so a die of 581.0 x
336.4 um), and its GDS was streamed with the partition's GDS merged in. The
clock structure of ``flow/top/clock_trunk.tcl`` was in: a spine along the
channel between the rows to ``u_chan3``, taps for the other partitions, a
branch to the register tap, and the lane bundles rebuilt with matched
buffers. The branches were padded to 260 ps on placement estimates.

The router finished with no violation and the global route with no overflow
in its first pass. The whole sign-off command then ran on this layout and
reported, before it was stopped during ``drc`` and ``mutants``::

    FAIL  structure    fail constant_output: 32 constant outputs not listed under [[allow]] ...
    FAIL  slack        fail output_setup/shift/SS: -2.1982 ns (at least 0), core_rst_n to axi_bready
                       fail hold/shift/SS: -0.21138 ns, u_reg_port.host_wdata[19] to u_regs.wdata[19]
                       fail output_hold/shift/SS: -0.14426 ns, u_reg_port.host_wdata[22] to scan_out[1]
    FAIL  crossings    fail unlisted/func: 94 crossings with no [[crossing]] entry
    FAIL  equiv        fail registers: 9574 of 9584 registers' next states differ (scan not declared)
    FAIL  constrained  fail crossings/func: rx_clk0 to scan_clk: no bound on the paths to u_chan0/lane_data[0] ...
    FAIL  ir           fail drop/VDD: 3.3125 % (at most 2), 20.9 mV at u_xbar.g_bank[1].u_bank.u_ram.u_mem

Placement, grid, parasitics, electrical, corners, bench, macros, coverage,
gate simulation, LVS, power, exceptions, clocks, sdc and routing passed. The
functional mode met setup and hold at every corner.

Causes and fixes
----------------

The fixed AXI fields, the unused response ID and the scan chains inserted
after synthesis were not declared. They are now listed under ``[[allow]]``
and ``[[inserted]]``, and every crossing of the register port and the resets
has its ``[[crossing]]`` entry.

The functional constraints created ``scan_clk`` for the partitions' scan
clock pins. The partition views carry arcs of both ``rx_clk`` and
``scan_clk`` onto the lane pins, and the clock group that separated them is
not accepted at the top, where the partitions' rx muxes are not seen. The
functional mode now has no ``scan_clk``, since every mux that it reaches is
held on its functional clock.

In the shift mode all registers run on ``scan_clk``, but the ``cfg_clk``
tree was 350 ps shorter than the core tree, so the register port crossings
failed hold and the cfg chain left its output port too early. The
``cfg_clk`` tree and the partitions' ``scan_clk`` branches are now padded to
the core registers. ``core_rst_n`` is held released by case analysis in the
shift mode, because its direct path to the AXI valid outputs cannot meet the
3 ns output budget under a 1 ns bound.

The drop sat at the banks, which draw 3 mW each through M4 rails 0.096 um
wide, crossed by the core grid's M5 straps only every 5.4 um. The banks got
a macro grid of their own with M5 straps every 1.728 um and M6 straps above.

The trunk arrived at the partition pins up to 30 ps away from its placement
estimate once routed (``u_chan3/core_clk`` at 240.7 ps without derate), which
led to the post-route clock ECO of `top_clock_eco.rst <top_clock_eco.rst>`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
   * - setup WNS, TNS at SS (func), flow's extraction
     - +130.7 ps, 0
   * - hold WNS at FF (func), shift hold WNS at SS
     - +8.3 ps, -211.4 ps
   * - global route overflow, router violations
     - 0, 0
   * - cell area, SLVT
     - 6,620 um2, 2.4%
   * - static drop VDD, VSS
     - 3.31%, 3.22%

Not checked in this run: ``drc``, ``mutants``, ``levels`` and the goals,
because the run was stopped before it reached them.
