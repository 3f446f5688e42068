Channel sign-off, third routed layout
=====================================

The third layout has the BUFx6f root pad, a hold margin of 20 ps in the flow and the shift
constraints for all three lane FIFO crossings. Every check that reads the layout passed:
slack in both modes at SS, TT and FF, clocks, electrical rules, placement, routing, grid,
power, IR drop, DRC, LVS, equivalence with the synthesized netlist and with the RTL.

Failures
--------

The testbench in the work tree had gained a run, ``header_cut``, which fails on the RTL
itself. Coverage and mutants refuse to start while a run fails, and the gate-level runs fail
with it.

.. code-block:: text

   FAIL  bench        16 of 17 items passed
         fail run/test=header_cut: BENCH FAIL, after: ERROR: 27955.9 ns quads still missing
         after 20000 cycles
   FAIL  gatesim      22 of 24 items passed
   SIGNOFF FAIL tdec_chan (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim

These four stand in ``signoff/pending``. The layout is not involved, since the run fails on
the RTL before any netlist is simulated. The run's figures were written to
``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Second layout
     - Third layout
   * - Setup slack, func SS / TT / FF
     - +89 / +332 / +385 ps
     - +115 / +338 / +390 ps
   * - Hold slack, func SS / TT / FF
     - +26 / +16 / +4 ps
     - +39 / +19 / +9 ps
   * - Hold slack, shift SS / TT / FF
     - +26 / +14 / -5 ps
     - +40 / +18 / +9 ps
   * - Mean core_clk insertion
     - 233.8 ps
     - 227.9 ps
   * - Clock slew at register pins, worst
     - 41.7 ps
     - 41.8 ps
   * - Cell area without macros, utilization
     - 5,655 um2, 56.4%
     - 5,937 um2, 57.5%
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
     - 0, 0
   * - Power (SS), IR drop
     - 54.9 mW, 0.45%
     - 54.9 mW, 0.45%

The higher hold margin cost 282 um2 of hold buffers. Of the 54.9 mW, 49.1 mW is the SRAMs'
stated power, so power and IR drop are estimates.

Unchecked
---------

The sign-off command notes that it does not prove the shift-mode exceptions on the lane FIFO
crossings. Their reason stands above them in the shift constraints. The DRC deck ran on 58 of
the die's 289 windows.
