Top sign-off on the final layouts
=================================

The top was rebuilt on the views of the partition after its clock-leaf ECO
(commit 0403648) and signed off with
``signoff run signoff/tdec_top.toml --out build/signoff/tdec_top --record``,
after the partition's own whole run had ended in SIGNOFF PASS on the same GDS.
The run ended in SIGNOFF OPEN: 28 checks passed, ``levels`` among them, and
only the static drop is open.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 872 s
         fail drop/VDD: 7.1263 % (at most 2), 44.9 mV at u_chan1 (81.162, 256.143)
         fail drop/VSS: 6.5548 % (at most 2), 41.3 mV at u_chan1 (81.162, 256.527)
   PASS  drc          3 of 3 items passed, 2352 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN tdec_top (not signed off): 28 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +129.2 ps
   * - hold slack, worst mode and corner
     - +3.0 ps
   * - power (SS, workload, partitions included)
     - 252.5 mW
   * - static drop, VDD and VSS
     - 7.13% and 6.55% against 2.0%
   * - router violations, DRC markers beyond the stock rules
     - 0, 0
   * - cells in all levels
     - 151,288

An earlier run with ``--only power,ir`` read 2.93%, worst at bank 1. In the
whole run the partitions' own power from their runs is counted at the top, and
the worst point moves into ``u_chan1``, the partition farthest from the bumps
below the L's corner. The top feeds each partition only through its M6 supply
pins from M7, and the bump grid leaves the upper row's left end between bump
rows. The next layout needs more M7 and M8 strap width over the upper row and
bumps that reach it, and then the split of the 3% between the levels checked
again.
