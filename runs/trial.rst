Trial netlist and placement
===========================

Both levels were synthesized at full size from the first RTL and placed at the
slow corner with scan flops, clock gates, 5% derates and the specification's
uncertainties in, on ideal clocks.

Partition
---------

Synthesis gave 28,976 cells (7,576 registers, 212 clock gates, 2.5% SLVT) and
13,040 um2 with the six macros. The outline was derived from that area at 54%
starting utilization: 8,730 um2 of SRAMs, 5,051 um2 of cells after the scan swap
and 76 um2 of taps need 25,662 um2, a core of 160.2 um square. That is 6 um more
than the plan's first estimate of 154 um, because the RTL came out larger than
estimated.

The engine's first version missed the clock in synthesis by about 400 ps, on
the path from the context SRAM's output to the MCU position. Cycle B was then
rearranged so that the shift by the code length comes from flops, in parallel
with the SRAM read, and only a one-level shift by the magnitude size follows the
SRAM. The engine alone then met 1,000 ps in synthesis.

.. list-table::
   :header-rows: 1

   * - Figure at placement (SS)
     - Value
   * - WNS, TNS
     - +75.0 ps, 0
   * - worst path
     - ``u_post.p_rs[2]`` to ``u_post.q_value[10]``, arrival 1,041.9 ps
   * - decode loop cycle A (``table_sel`` to the SRAM address)
     - +79.7 ps
   * - placed cells, SLVT
     - 31,509, 3.1%
   * - lane pin-to-D spread
     - 52.1 to 54.3 ps
   * - Gray pointer delay, skew
     - 450 ps and 308 ps, about 3 ps

Top
---

The top synthesized to 35,964 cells with the partitions as black boxes, over
twice the statement's estimate of 16,000. The assemblers hold 3,844 registers
and the register block 2,406, most of it per-stream state that the
specification requires. The top was placed on stand-in partition views of the
planned size, so its timing does not yet include the partitions' real
clock-to-output and setup.

.. list-table::
   :header-rows: 1

   * - Figure at placement (SS, stand-in views)
     - Value
   * - WNS, TNS, hold at SS
     - +95.9 ps, 0, +14.1 ps
   * - worst path
     - lane 1 into ``u_chan1``
   * - die
     - 553.3 x 320.2 um, notch from (332.0, 176.3) to the upper-right corner
   * - channels between partitions, strip beside the notch
     - 11.9 to 12.0 um, 12.0 um

Not checked in this run: hold at FF, clock trees, routing, IR drop, and the
equivalence of the placed top.
