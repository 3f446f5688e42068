Channel clock tree
==================

The plan gives the partition 230 +- 15 ps of core_clk insertion from its pin to every register
and SRAM clock pin, at most 30 ps of skew inside, about 150 ps of rx_clk insertion and the ten
lane capture flops within 25 ps of each other. All figures below are at SS with extracted
parasitics and 5% derates, midway between early and late arrival, as the sign-off command
reads them.

Cause
-----

The first tree was built from the tool's own buffer choice on the RTL's RVT clock gates. Every
gated branch carries the gate's delay, and the tree is balanced to the slowest branch, so the
estimate came to 338 to 353 ps. SLVT buffers, a 120 um buffer distance and the clock gates
sized to ICGx2 in SLVT brought the estimate to the budget.

The SRAM clock pins were taken off core_clk before the tree and hung on afterwards. On the
nearest leaf net, one SRAM was clocked 40 ps after the registers, because its leaf driver stood
58 um away. Each SRAM now gets a copy of the nearest leaf buffer, on the same parent net and
placed at its pin.

The first routed layout then read 203 to 227 ps at sign-off, and rx_clk 186 ps. The rx_clk scan
mux had been placed beside the scan_clk pin at the far end of the top edge, so the lane clock
crossed the block twice.

Fix
---

A buffer between the core_clk pin and the root of the tree delays every sink alike. A BUFx4f in
LVT overshot the centre of the budget by 4 ps, and a BUFx6f in LVT, about 6 ps faster, is the
one that stays. The rx_clk scan mux is moved next to the rx_clk pin before the tree is built.

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted)
     - First layout
     - BUFx4f pad, mux at the lane pins
     - BUFx6f pad
     - Budget
   * - core_clk insertion, min / mean / max
     - 203.3 / 216.1 / 226.7 ps
     - 223.3 / 234.6 / 244.9 ps
     - 217.0 / 228.2 / 238.6 ps
     - 215 to 245 ps
   * - core_clk spread over registers and SRAMs
     - 23.4 ps
     - 21.7 ps
     - 21.6 ps
     - 30 ps
   * - SRAM clock pins, mean
     - 221.8 ps
     - 239.5 ps
     - 233.3 ps
     -
   * - rx_clk insertion, mean
     - 185.8 ps
     - 145.6 ps
     - 145.5 ps
     - about 150 ps
   * - rx_clk spread
     - 3.1 ps
     - 3.6 ps
     - 3.8 ps
     - 80 ps
   * - lane capture cluster spread
     - 0.2 ps
     - 0.2 ps
     - 0.2 ps
     - 25 ps

The first column is the sign-off command's own reading. The others come from the flow's clock
report (``build/chan_flow/reports/asap7/tdec_chan/base/clock_final.txt``), which read the first
layout within 0.5 ps of the sign-off command. On the third layout the sign-off command read a
mean core_clk insertion of 227.9 ps.

The flow's report reads skew as the spread of the arrivals, each midway between early and
late. The sign-off command's own clock skew figure was 65 ps on the third layout. It is
computed another way, which this record has not traced, and the command's clocks check passed.
