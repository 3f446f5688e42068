Top sign-off on the partition's views
=====================================

This run signed off the top built by the current scripts, with the
partition's views and GDS of its routed layout, the post-route clock step of
`top_clock_eco.rst <top_clock_eco.rst>`_ and the fixes that the first run
asked for (`top_first_route.rst <top_first_route.rst>`_). It was started
with ``signoff run signoff/tdec_top.toml --out build/signoff/tdec_top -j 8``.

Placement, size, structure, design, equivalence, grid, parasitics,
electrical, corners, crossings, coverage, rtl, macros, power, clocks, sdc,
LVS, bench, routing and gate simulation passed. The functional mode met
setup and hold at SS, TT and FF, drc found no marker beyond the stock
blocks' rules (160,483 stock markers), and mutants passed. Four checks failed,
besides ``levels`` and ``record``::

    FAIL  slack        fail output_hold/shift/SS: -0.044839 ns (at least 0), u_chan1/scan_out[1] to scan_out[5]
    FAIL  exceptions   fail reasons: 1 of 21 exceptions have no reason ... constraints/tdec_top.shift.sdc:16
    FAIL  constrained  fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
                       fail clock/func: 4 register clock pins have no clock: u_chan0/scan_clk ...
    FAIL  ir           fail drop/VDD: 17.793 % (at most 2), 112 mV at u_xbar.g_bank[1].u_bank.u_ram.u_mem

Causes and fixes
----------------

In the shift mode the shift constraints also put ``scan_clk`` on the
``rx_clk`` ports. The partition views time the rx chain from their
``rx_clk`` pin, which the lane bundle reaches in 114 ps, while the budget of
``scan_out[5]`` counts from the mean register clock at 474 ps. The
partitions' rx muxes pass ``scan_clk`` from the ``scan_clk`` pins in this
mode, so the lane clocks and lane inputs are now held by case analysis, each
with its reason. One of the shift mode's case analyses shared a comment with
the line above it, and now has its own.

With no ``scan_clk`` in the functional mode, its port and the partitions'
``scan_clk`` pins were left unconstrained. The functional constraints now
hold ``scan_clk`` low by case analysis, and the clock steps of the flow make
a clock of their own on it while they measure the scan branches.

The macro grid given to the banks in the first fix cut the core grid's M5
straps over them and joined them to M7 only where an M7 strap crossed a bank,
which raised the drop from 3.3% to 17.8%. The banks' grid is back to a plain
M4 to M5 connection, and the core grid's M5 straps are at half their pitch,
2.7 um, everywhere.

The revised constraints were then checked on the same layout with
``--only slack,clocks,constrained,sdc,exceptions,crossings`` (out folder
``build/signoff/tdec_top_timing``), and all six passed, slack with 42 of 42
items. The layout with the new grid was checked with ``--only power,ir``
against a trial build of the same scripts (``-D top_build=build/top_flow/try``
in its out folder ``build/signoff/tdec_top_ir``), where power failed and the
drop was not computed::

    fail period/cfg_clk: the workload test=workload runs cfg_clk at 2.5 ns, and the mode func signs it off at 10 ns

The top bench runs ``cfg_clk`` four times faster while it loads its register
writes. The power check needs a window that starts after the loading, and the
bench prints no figure at that point yet.

The top in ``build/top_flow`` was then rebuilt from the current scripts, which
gave the same layout as the trial. The flow's own report and the project's
checks on it read:

.. list-table::
   :header-rows: 1

   * - Figure (current layout)
     - Value
   * - setup WNS at SS, hold WNS at FF (flow's extraction)
     - +133.2 ps, +8.3 ps
   * - ``core_clk`` pins of the partitions, SS, no derate
     - 259.6 to 260.5 ps
   * - top registers, SS, no derate
     - 474.7 to 496.8 ps
   * - flat skew, insertion (SS, derated)
     - 95.8 ps, 531.8 ps
   * - lane pin-to-D spread, capture clocks (worst lane, SS)
     - 7.6 ps, 0.2 ps
   * - cells, cell area, SLVT
     - 41,362, 6,696 um2, 3.7%

What failed or went unchecked
-----------------------------

The whole sign-off has not run on the current layout.

The drop on the current grid is unmeasured, and drc and LVS have not run on
the current grid. ``levels`` stays open until the partition's own run passes,
and ``record`` until a whole run with ``--record`` writes the top's row of
``runs/signoff.csv``. Each of these stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup WNS, TNS at SS (func)
     - +130.7 ps (flow's extraction), 0
     - +143.2 ps, 0
   * - hold WNS at FF (func)
     - +8.3 ps
     - +9.4 ps
   * - core_clk skew and latency of the top's own registers (SS)
     - \-
     - 35.1 ps, 511.6 ps
   * - failing shift hold endpoints at SS
     - 46 and 35 at ports
     - 1 at a port
   * - static drop VDD
     - 3.31%
     - 17.79%
   * - flat core_clk skew, insertion (SS, derated)
     - \-
     - 97.2 ps, 532.7 ps
   * - lane pin-to-D spread, capture clocks (worst lane, SS)
     - \-
     - 10.6 ps, 0.2 ps
